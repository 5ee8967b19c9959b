r37: integration figures of release 1.1 and the cause of nlf's Vt shift
========================================================================

Release 1.1 ships the layout of run r28 for ``nlf`` and that of run r30 for
the speed grade ``nlf_p8``. This run read the integration figures of both
builds and traced why the SLVT share of ``nlf`` rose from 4.66% in release
1.0.1 (run r24) to 11.20% at the speed grade's RTL (run r28). The reports
ran at commit 5e44e93 on the signed-off final files as they stand, with at
most 4 threads. No stage of the three builds was run again in place.

Integration figures
-------------------

``make integration`` (4 min 18 s) and ``make integration GRADE=p8`` (5 min
37 s), one thread each, printed the pin tables and the clock arrival at SS,
TT and FF that the integration notes give. The target served the speed grade
as it stands: it reads the grade's own final DEF, netlist and SPEF, and both
layouts have the 12 SRAM clock pins that ``flow/clock_corners.tcl`` expects.
The pin table of run r28 equals that of run r15 row for row. At SS::

   nlf (layout of run r28)
   clock    pins       count min early  min mid mean mid  max mid  max late   skew
   cfg_clk  registers     89     283.6    302.2    304.1    309.8     329.3    7.6
   core_clk registers  25841     250.3    272.0    287.4    300.9     325.1   28.8
   core_clk SRAMs         12     192.7    208.7    251.1    312.9     339.0  104.2
   nlf_p8 (layout of run r30)
   cfg_clk  registers     89     321.8    343.3    344.1    344.5     366.6    1.2
   core_clk registers  32864     289.9    316.9    334.3    352.7     380.2   35.8
   core_clk SRAMs         12     218.2    236.1    282.6    347.2     373.3  111.1

Each session reported unannotated drivers, 325 on ``nlf`` and 388 on
``nlf_p8``. Run r14 found that every such driver of its layout drove no
load; they were not listed again here.

The power, drop and latency figures of the notes come from the sign-off
reports of runs r28 and r30 and from the ``make idle_ratio`` reports of the
same builds. ``make vt_mix`` was run again on both final DEFs and gave the
recorded shares (11.20% SLVT and 69.15% RVT, 11.46% and 69.22%). A search
of both final netlists showed that each clock pin still drives one buffer,
a BUFx12f on ``core_clk`` and a BUFx8 on ``cfg_clk``. The chain lengths were
counted from each build's scan chain file:

==========  ===================  ===================  =========================
Build       Chains               Flops                Chain 15
==========  ===================  ===================  =========================
nlf r28     0 to 5, 6 to 15      1,621, 1,620         1,533 core_clk, 87 cfg_clk
nlf_p8 r30  0 to 4, 5 to 15      2,060, 2,059         1,972 core_clk, 87 cfg_clk
==========  ===================  ===================  =========================

Vt mix at each stage
--------------------

Every stage database of the builds of runs r24, r28 and r30 was read in a
session of the place-and-route tool, and the master of every instance
listed. The cells were sorted by the flavour in their names, with fill, tap
cells and macros left out, as ``make vt_mix`` does. The final counts equal
``make vt_mix``, and the synthesized netlists (``synth/nlf.v``) counted
directly give the first row.

=================================  ===============  ===============  ===============
SLVT cells (share of cells)        nlf r24 (1.0.1)  nlf r28          nlf_p8 r30
=================================  ===============  ===============  ===============
Synthesized netlist                4,126 (5.31%)    3,245 (4.14%)    6,946 (6.54%)
Floorplan, after its setup repair  4,662 (5.97%)    3,069 (3.90%)    6,642 (6.23%)
Global placement                   3,792 (4.57%)    3,564 (4.20%)    7,373 (6.44%)
Placement repair                   3,879 (4.67%)    3,611 (4.25%)    7,207 (6.29%)
Clock tree and its repair          4,145 (4.82%)    10,273 (11.78%)  7,182 (6.06%)
Global route and its repair        4,083 (4.66%)    9,940 (11.20%)   13,850 (11.46%)
Final                              4,083 (4.66%)    9,940 (11.20%)   13,850 (11.46%)
=================================  ===============  ===============  ===============

The macro, tap and grid steps of the floorplan, the pin placement, detailed
placement, detailed routing and fill change no cell's master. The placement
repair row of ``nlf_p8`` includes its setup repair (run r29).

Each repair call changes the Vt of thousands of cells in both directions.
The log's count of Vt changes (``RSZ-0051``) and the net change in SLVT cells
between the stage databases:

========================================  ========================  =========================
Call                                      nlf r24                   nlf r28
========================================  ========================  =========================
Floorplan, setup repair with Vt swaps     25,877 changes, +536      25,632 changes, -176
Global placement, its design repair       -870                      +495
Placement, design repair                  +87                       +47
Clock tree, timing repair                 36,399 changes, +266      22,072 and 13,007
                                                                    changes, +6,662
Global route, timing repair               482 changes, -62          668 changes, -333
========================================  ========================  =========================

The floorplan's repair runs ``repair_timing -setup`` with ``vt_swap`` in its
sequence, and timing-driven global placement keeps the sizes of its own
``repair_design`` passes. The clock tree's two figures are its first round
and its last round, below.

Cause
-----

The step is the timing repair after the clock tree (``flow/cts.tcl``, which
repairs setup and hold at both corners). In run r24 its first round took
setup from -135.4 ps to +12.9 ps, no end failed setup after the hold
buffers, and it stopped. In run r28 the first round started at -155.5 ps on
the enable of the loader's clock gate, from the ``in_valid`` port to
``u_loader_gate.u_icg/ENA``, and left that path at -59.9 ps with 35 ends
failing, having taken the target as out of reach. The hold repair then
inserted 2,249 buffers, after which the repair found setup failing again::

   [INFO RSZ-0094] Found 16 endpoints with setup violations.

The worst of them was -22.8 ps into
``u_core.g_requant[4].u_requant_lane.acc_q[23]``.
The repair's last round (the one that ``repair_timing -skip_last_gasp``
leaves out) sized cells across the whole design together::

   [INFO RSZ-0051] Resized 17757 instances: 4378 up, 0 up match, 372 down, 13007 VT

It closed the 16 ends and left the port path at -53.3 ps, for 0.69% more
cell area. The repair after global route closed the port path (-24.5 ps to
+9.4 ps) with 1,084 cells resized, and the layout signed off at +17.8 ps.
The flow settings of the two builds are the same. Only the netlist differs,
and with it the placement and the tree.

To separate the rounds, the clock-tree step was run again outside the build,
from a copy of run r28's placed database with the flow's settings and 4
threads. Run as built, it gave the same 87,239 cells with the same masters.
Run with ``SKIP_LAST_GASP=1``, it ended with the port path at -53.0 ps
and TNS -201.8 ps, and global route's repair then closed it:

=============================  ==================  ===================
Figure                         As built (r28)      Without last round
=============================  ==================  ===================
SLVT after the clock tree      10,273 (11.78%)     4,326 (4.96%)
RVT after the clock tree       67.96%              76.31%
SLVT after global route        9,940 (11.20%)      4,679 (5.28%)
Setup, global route's repair   +9.4 ps             +10.6 ps
Hold buffers at global route   1,546               1,550
Tightest global-route area     95%                 97%
=============================  ==================  ===================

The last round alone added 5,947 of the 6,662 SLVT cells of the step. Of
the 6,302 cells that it moved to SLVT, 5,541 are logic gates (1,265 full
adders, 621 AO32 and 593 AO21 among them) and 372 are scan flops, 295 of
those in the five MAC lanes, so the swapped cells lie mostly in the MAC
product and accumulate trees and the requant lanes.

The speed grade's shift comes at a different step. Its repair after the
clock tree closed in one round, and the repair after global route, which
started at +3.0 ps with no failing end, sized 19,513 cells together (13,933
Vt changes) and added 6,668 SLVT cells on its way to +13.9 ps. This was read
from the log and was not run again.

For the release notes:

   At the speed grade's RTL the share of SLVT cells in ``nlf`` rose from
   4.66% (release 1.0.1, run r24) to 11.20% (run r28), all of it in the
   timing repair after the clock tree. The repair could not close the path
   from ``in_valid`` to the loader's clock-gate enable there (-59.9 ps), and
   after the hold buffers its last round re-sized 17,757 cells at once,
   13,007 of them to another Vt, which took SLVT from 4,326 to 10,273
   cells, mostly in the MAC lanes. The mix stays within the specification's
   limits (SLVT at most 28%, RVT at least 35%), and a trial of the flow
   without that last round kept SLVT at 5.28% after global route.

Not checked
-----------

* The trial without the last round was taken through global route only. It
  was not routed, signed off or measured for power, and its tightest
  global-route area (97%) is above that of the shipped layout. No flow
  setting was changed, and both shipped layouts stay as they are.
* Why the repair reached the loader-gate path in run r24 and not in run r28
  was not traced beyond the logs.
* The effect of the extra SLVT cells on leakage was not separated from the
  other changes of the new RTL (67.1 mW against 66.5 mW at the typical
  corner, runs r28 and r24).
* The speed grade's repair at global route was read from its log and not run
  again, and the speed grade's integration figures rest on its flat layout:
  it has no hand-off views.
