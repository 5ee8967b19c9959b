r03: long paths fixed in the RTL
================================

Run r02 placed the P = 5 design with WNS -42.5 ps and TNS -361 ps at the slow
corner. The failing paths were read from the placed report and fixed in the
RTL (commit 7ebfa76); the design was then synthesized and placed again with
the same flow (``make place``, 4 threads, ideal clocks, scan flops, clock
gates, 5% OCV and 21 ps uncertainty in). The same RTL placed twice gave the
same figures.

=================================  ==========  ==========  ======================================
Endpoint                           r02 (ps)    r03 (ps)    Cause and fix
=================================  ==========  ==========  ======================================
``u_loader.u_framer.head_header``  -42.5       +221.3      phase decode (OR4, fan-out 6) ahead of
                                                           the framer; phase flag registers
MAC ``acc[23]``                    -36.7       -2.0        bias and load selects around the
                                                           accumulate; bias moved into the
                                                           carry-save tree
``u_loader.u_framer.in_ready``     -36.6       +106.5      same phase decode
requant ``sum_q``                  -30.3       +70.4       four rows into the final add; one
                                                           3:2 row moved into the add stage
layer-1 window store               -10.2       +36.2       position decode in front of the tile
                                                           data; one-hot selects a cycle ahead
=================================  ==========  ==========  ======================================

==============================  ============  ============
Figure                          r02           r03
==============================  ============  ============
WNS / TNS                       -42.5 / -361  -7.8 / -30.4
Placed cells (no taps)          81,733        84,452
Flip-flops                      25,534        25,842
Core                            254.34 x      256.77 x
                                169.56 um     171.18 um
Vt mix (SLVT, LVT, RVT cells)   6.0, 18.3,    4.9, 18.9,
                                75.8%         76.2%
==============================  ============  ============

The ten worst endpoints of r03 lie between -7.8 and -0.9 ps: lane
``operand_q`` bits of lanes 1 and 2, one ``acc[23]`` and one ``pixel_q``.
The lane operand select still passes a tap decode, a select tree of about
1,200 loads and the window and lane multiplexers before a long wire. Further
batches of fixes were tried (per-lane operand selects, registered unit
boundaries, per-MAC copies of the first-step flag); each fixed its target
but moved the global placement so that another path failed by 30 to 130 ps
through long wires driven by x1 cells, so they were not kept. The next step
is in the flow: placement repair leaves weak cells on long wires.

The testbench passed all nine runs on the r03 RTL with the same cycle
counts (78,489 a block, 78,839 latency), and the P = 4 and P = 10 builds
passed. No equivalence check, hold analysis or four-state run was made on
this netlist.
