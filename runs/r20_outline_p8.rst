r20: trial netlist and outline at P = 8
=======================================

The speed grade's limits carry no outline, so it was set here by the rule
of release 1.0 and fixed at the first placement. The RTL at P = 8 was
synthesized with the project's script (``make synth GRADE=p8``, 4 threads,
commit 8346166). The outline below was then written into the speed grade's
flow settings, and the design was placed with the provisional floorplan, which puts the
macros and pins of the P = 5 floorplan on the larger core (``make place
GRADE=p8``, 3 threads). The sign-off figures come from a run on the placed DEF::

   signoff run signoff/nlf_p8.toml --only design,bench,size,placement,goals -D layout=placed --out build/signoff/p8-placed

which passed all five groups, the goal ``die_area_um2`` among them (53,377,
at most 53,378), and repeated the workload figures of run r19.

Cells
-----

The estimate is 110,000 placed cells, and the specification's ceiling is
220,000.

::

   placed: cells (no fill, taps or decap) 114211
   PASS  size         2 of 2 items passed, 23 s
           note: the design has 106161 of the 220000 cells planned

The placed count is 3.8% over the estimate and 52% of the ceiling. The
synthesized netlist has 37% more cells than at P = 5 (106,288 against 77,710,
without the 12 macros).

Outline
-------

The outline follows the rule that ``flow/outline.tcl`` applies: the
synthesized cell area, with every plain flop (DFFHQNx1 to x3) counted at the
area of its scan twin (SDFHx1 to x3), and the macro area are taken at 62%
utilization. The core is 1.5 times as wide as high, its height is rounded to
an even number of 0.27 um rows, and its width to 0.054 um sites. A margin of
1.08 um (four rows) surrounds it.

=====================================  ==============  ==============
Step                                   P = 5           P = 8
=====================================  ==============  ==============
Cell area without scan twins           14,089 um2      18,804 um2
Cell area with scan twins              15,973 um2      21,193 um2
Macro area (12 SRAMs)                  11,236 um2      11,236 um2
Core area at 62%                       43,885 um2      52,305 um2
Height at 1.5:1                        171.05 um       186.74 um
Rows (even)                            634             692
Sites                                  4,755           5,190
Core                                   256.77 x        280.26 x
                                       171.18 um       186.84 um
Die                                    258.93 x        282.42 x
                                       173.34 um       189.00 um
Die area                               44,883 um2      53,377 um2
=====================================  ==============  ==============

For P = 8: (21,193 + 11,236) / 0.62 = 52,305 um2, and sqrt(52,305 / 1.5) =
186.74 um, or 691.6 rows, which rounds to 692 rows (186.84 um). The width is
1.5 x 186.84 = 280.26 um, exactly 5,190 sites. The die is 280.26 + 2.16 by
186.84 + 2.16 um, 53,377 um2. The same rule on the P = 5 netlist gives
634 rows of 4,755 sites, the outline of release 1.0, so the two grades are
sized alike.

The outline is kept in ``flow/config_p8.mk`` (``OUTLINE_ROWS`` and
``OUTLINE_SITES``) and as the goal ``die_area_um2`` of at most 53,378 um2 in
``signoff/nlf_p8.toml``. It is not to change without a run record that gives
the cause.

Against release 1.0
-------------------

The r15 column is the whole sign-off of release 1.0, whose placed count is
of the routed layout, after the clock tree and hold repair. For a count at
the same stage, the detailed-placement metrics of the r15 build give 90,603
standard cells, of which 7,507 are taps. The r20 column is the first
placement at P = 8.

===============================  ===============  ===============
Figure                           r15 (P = 5)      r20 (P = 8)
===============================  ===============  ===============
Synthesized cells                77,710           106,288
Logic cells (size check)         77,604           106,161
Registers (synthesis)            25,841           32,786
Placed cells, sign-off           87,628 (routed)  114,211 (placed)
Placed cells after placement,    83,096           114,211
no taps
Flops swapped to scan            25,837           32,782
Cell area, sign-off              17,037 um2       21,861 um2
Macro area                       11,236 um2       11,236 um2
Core                             256.77 x         280.26 x
                                 171.18 um        186.84 um
Core area                        43,954 um2       52,364 um2
Die area                         44,883 um2       53,377 um2
Utilization, sign-off            64.8%            63.7%
===============================  ===============  ===============

Placement
---------

The placed report gives 63.7% utilization of the core (cells and taps
22,102 um2, macros 11,236 um2) and this Vt mix: SLVT 8.6% of cells, LVT
21.5%, RVT 69.9%. Setup at the slow corner with ideal clocks is -62.6 ps
WNS and -344.6 ps TNS:

::

   u_core.bias_q[21]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  644.32  706.95  -62.63 (VIOLATED)
   u_core.bias_q[18]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  648.17  694.85  -46.68 (VIOLATED)
   u_core.g_lane[3].u_mac_lane.operand_q[55]$_DFFE_PP_/D (SDFHx2_ASAP7_75t_SL)  662.22  691.38  -29.15 (VIOLATED)
   u_core.g_lane[5].u_mac_lane.operand_q[39]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_SL)  657.21  683.03  -25.82 (VIOLATED)
   u_core.u_tile_window.tile_rd_addr[22]$_SDFFE_PP0P_/D (SDFHx1_ASAP7_75t_R)  645.39  671.18  -25.78 (VIOLATED)

These are the broadcasts to eight lanes that the design review expects to
miss (finding DR15), on a floorplan that was not drawn for them.

What was not run
----------------

The floorplan check, the early sign-off, the clock tree, routing and every
timing, grid and drop check were not run at P = 8. The floorplan is
provisional and is to be drawn again for the larger core, within this
outline. The SLVT share was not judged against the Vt limits.
