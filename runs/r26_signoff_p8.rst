r26: first full pass and whole sign-off of the speed grade nlf_p8
=================================================================

The speed grade was taken from its trial netlist to GDS with the RTL of run
r21 (operand selects registered a cycle ahead, a scale and shift in each
requant lane) and the floorplan of run r22: ``make final GRADE=p8
NUM_CORES=4`` at commit 56f2802, rebuilt unchanged at 1eaa001. Scan has 16
chains, stitched by location after global placement, with one lockup latch.
A clean checkout of commit 916e501 with build/ pointed at that build then ran
``signoff run signoff/nlf_p8.toml -j 4``, alone on the machine for its first
half hour and beside the ``nlf`` builds of run r27 and a rehearsal of CI
after that. Rebuilt at commits 10e7aa2 and ab6e165 of main, the speed grade's
final DEF, GDS and netlist keep the same digests, so the run holds for main.

Flow
----

Each stage took under three minutes with 4 threads (placement about 70 s,
clock tree about two minutes, global route 45 s, detailed route and the final
database about one minute). Before the clock tree the placed timing at SS
with ideal clocks read -110.9 ps (TNS -854 ps): the worst paths end at
``u_regs.misc_value_q``, the loader's framer and the packer's output
registers, on nets that the placement's repair had left unbuffered, and the
operand broadcast of DR15 was not among them (it read -50.1 ps with the
released RTL in run r22). The repair after the clock tree brought setup to
+5.7 ps, and global route to +10.1 ps::

   [INFO GRT-9011] Tightest area (63.8, 23.9) (66.1, 26.2) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-0018] Total wirelength: 1204346 um
   [INFO RSZ-0032] Inserted 2646 hold buffers.
   final | ... | 10.055 | 0.000 | u_core.g_lane\[4\].u_mac_lane.operand_q\[25\]$_DFFE_PP_/SI

Global route ended with no overflowed edge, and the router with an empty
violation report. ``signoff run signoff/nlf_p8.toml --only slack,electrical``
on the final layout read setup +32.2 ps at SS and hold +6.2 ps.

Sign-off
--------

The whole run took 1 h 59 min at ``-j 4``::

   PASS  lvs          7 of 7 items passed, 530 s
   PASS  equiv        6 of 6 items passed, 2018 s
   PASS  slack        42 of 42 items passed, 1994 s
   PASS  clocks       16 of 16 items passed, 4119 s
   PASS  ir           2 of 2 items passed, 4291 s
   PASS  routing      6 of 6 items passed, 5579 s
   PASS  gatesim      18 of 18 items passed, 6184 s
   PASS  drc          3 of 3 items passed, 6416 s
   PASS  mutants      2 of 2 items passed, 7080 s
   PASS  goals        6 of 6 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlf_p8: run once with --record, and commit it
   SIGNOFF FAIL nlf_p8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

Every check of the design passed, in both modes at SS, TT and FF, with the
six goals (lane cycles 392,400, latency over compute 430, 8 lanes, 56.4
frames a second of 1080p, die area 53,377 um2). The one failure is the
record check: this first run was made without ``--record``, so
``runs/signoff.csv`` has no row of the speed grade to compare with. It stands
in ``signoff/pending`` until a whole run with ``--record``. The excerpt leaves
out 18 other groups, which passed.

Project checks
--------------

Run on the same build with ``GRADE=p8``, beside the release run r25::

   SLVT 12.44% of cells, limit at most 28%: PASS
   RVT 68.33% of cells, limit at least 35%: PASS
   idle/full load 7.56% of standard-cell power, limit at most 15%: PASS
   scan_shift: 34 passed, 0 failed
   reset_check: 16 passed, 0 failed (ID 0x4e4c0108)
   equiv: Verdict: EQUIVALENT (exit 0), 47 s

The idle ratio reads 3.393 of 44.886 mW in the cells (clock 12.433 mW under
load). The hand-off views and their compare were not made for the speed
grade; they belong to its release.

Memory
------

The resident memory of the sign-off's whole process tree was sampled every
10 s. It peaked at 27.1 GB, 70 minutes in, and stayed at 21.2 GB or less
during the first half hour, while it ran alone. Run r24 of ``nlf`` at
``-j 8`` had 15.6 GB in its largest process. A rehearsal of CI ran beside
this sign-off from 43 minutes in, and for two minutes the machine's used
memory reached 47.2 GB of its 47 GB (no process was stopped), so the sign-off
of the speed grade must not share the machine with another large job. Later
whole sign-offs of ``nlf_p8`` run with ``-j 6`` and nothing beside them,
a setting chosen from this peak and not yet measured; if one of them
comes within 5 GB of the machine's memory, they go back to ``-j 4``.

Against nlf
-----------

===============================  ==============  ==============
Figure                           nlf r15         nlf_p8 r26
===============================  ==============  ==============
Placed cells                     87,628          121,810
Setup WNS, SS                    +19.9 ps        +32.2 ps
Hold WNS, FF                     +8.7 ps         +6.2 ps
Port skew                        7.9 ps          8.7 ps
Clock latency (latest mean)      316.4 ps        329.4 ps
Clock skew                       28.2 ps         33.5 ps
Clock slew                       25.5 ps         26.8 ps
Static IR drop                   1.86%           1.93%
Power, typical corner            66.5 mW         83.3 mW
Routed wire length               693,092 um      945,460 um
Vias                             907,717         1,211,809
Router violations                0               0
DRC violations                   0               0
Die area                         44,883 um2      53,377 um2
Coverage, lines                  99.7%           99.3%
Coverage, branches               99.5%           99.1%
Mutants, all                     90%             90%
Mutants, control                 90%             80%
Cycles a block                   78,489          49,050
Latency from idle                78,839          49,430
Hold buffers                     3,963           6,519
Global-route overflow            0               0
===============================  ==============  ==============

The hold-buffer counts are the census of ``make hold_buffers`` on each build.
The mutant bar for control logic is 70%, so 80% passes. The power is the
sign-off's figure at the typical corner, with the SRAMs by their typical
models.

Open
----

* Placed timing at SS before the clock tree read -110.9 ps, 15.6% of the
  period, against the aim of about 5% in review finding DR15. The failing
  paths are register-port and packer paths left unbuffered at placement,
  not the lane broadcasts, and the flow's repair closed them from the clock
  tree on. The weight word still reaches every lane from one read register
  (run r21), with no failing path at any stage.
* The lanes are not placed side by side and the packer is not at the east
  edge: the floorplan fixes only macros and pins (run r22).
* The speed grade has no hand-off views, no views compare and no survivor
  proofs yet; those belong to its release.
* ``nlf`` at this RTL has passed slack, electrical, equivalence and the reset
  check (run r27), not a whole sign-off.
* The outline goal ``die_area_um2`` of 53,378 um2 stands in the speed grade's
  configuration and is not yet among the locked limits.
