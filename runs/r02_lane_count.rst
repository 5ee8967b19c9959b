r02: lane count P = 5
=====================

P is the sizing parameter (4 to 10), to be set nearest 80,000 placed cells.
The RTL of commit 524bdc0 was synthesized with the project's script at each
candidate value:

=====  =================  =========  ====================
P      Synthesized cells  Registers  Placed cells
=====  =================  =========  ====================
4      66,943             23,209     (about 72,500)
5      75,722             25,534     81,733
6      84,572             27,731     (about 91,500)
8      101,537            32,203     109,955 (run r01)
=====  =================  =========  ====================

Placed figures in parentheses are estimates from the 8% growth seen from
synthesis to placement. P = 5 comes nearest, and commit 51f9f7e sets it.

The workload run of the testbench at P = 5 gives 78,489 cycles a block
(392,445 lane cycles against the limit of 394,960) and a latency from idle of
78,839 cycles (439 over 392,000 / P, against the limit of 5,000). At P = 5
the block no longer filters 1080p50 in real time (55,294 cycles a block);
the specification's throughput limit scales with P and is met.

Placement at P = 5 (``make place``, commit 51f9f7e):

===========================  ============
Figure                       Value
===========================  ============
Placed cells (no taps)       81,733 (49,129 logic, 25,534 flops, 3,118 clock gates, 3,952 buffers)
Scan flops                   25,530 of 25,534 (the other 4 are reset synchronizer stages)
Core                         254.34 x 169.56 um, utilization 63.6%
WNS / TNS, slow corner       -42.5 / -361 ps
Vt mix (cells)               SLVT 6.0%, LVT 18.3%, RVT 75.8%
===========================  ============

The worst endpoints:

======================================================  =========
Endpoint                                                Slack
======================================================  =========
``u_loader.u_framer.head_header``                       -42.5 ps
``u_core.g_lane[0].u_mac_lane.g_mac[4].u_mac.acc[23]``  -36.7 ps
``u_loader.u_framer.in_ready``                          -36.6 ps
``u_core.g_requant[4].u_requant_lane.sum_q[13]``        -30.3 ps
======================================================  =========

The loader path runs from its phase register through ten levels of control
decode, with an OR4 of fan-out 6 at 119 ps. The accumulate misses through
the load and enable selects around the single-cycle loop, and the requant
stage through its final add with the rounding term. These are fixed in the
RTL next.
