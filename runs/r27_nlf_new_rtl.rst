r27: nlf at the speed grade's RTL freeze, flow and slack only
=============================================================

The registered operand selects and requant scale of run r21 change the
netlist of ``nlf`` at P = 5 as well: synthesis gives 78,372 cells and 25,930
registers, against 77,710 and 25,841 for release 1.0.1. A clean checkout of
commit 93d1f64 (the merge of the speed grade) was built with ``make final
NUM_CORES=3``.

The first build stopped in scan stitching::

   scan_stitch: scan_en tree of 1054 buffers and inverters, 16 levels, fanout up to 65
   Error: global_place.tcl, 78 scan_stitch: a scan_en net drives 65 pins, over 64

The placer's buffering of ``scan_en`` left one net with 65 loads. Commit
10e7aa2 splits any such net after stitching, moving the east half of its
loads to a new buffer of the driver's cell beside them, and the build then
passed::

   scan_stitch: 1 scan_en nets over 64 pins split
   scan_stitch: scan_en tree of 1055 buffers and inverters, 16 levels, fanout up to 64

A rehearsal of CI on that commit then failed its floorplan step, on the
split buffer, because it was created after the supplies were connected::

   check_floorplan: FAIL scan_en_split_1/VDD is not on a POWER net
   check_floorplan: FAIL scan_en_split_1/VSS is not on a GROUND net

Commit ab6e165 connects the supplies again after the split. On a build of
that commit ``check_floorplan`` passed every check, and the final layout and
the slack figures below come from it.

The speed grade's layout is unchanged by the split: rebuilt at commit 10e7aa2
with ``make final GRADE=p8 NUM_CORES=3``, its final DEF, GDS and netlist have
the digests of the build that run r26 signed off (no net was over 64 there).

On the new ``nlf`` layout the router left no violation, and
``signoff run signoff/nlf.toml --only slack,electrical -j 3`` passed::

   PASS  electrical   13 of 13 items passed
   PASS  slack        42 of 42 items passed
   figures: period_ns=0.709 setup_slack_ns=0.017848 hold_slack_ns=0.008964

``make equiv`` gave EQUIVALENT (exit 0, 47 s) against the RTL at P = 5, and
``make reset_check`` 16 passed, 0 failed.

=========================  ===========  ==============
Figure                     r15 (1.0)    r27 (new RTL)
=========================  ===========  ==============
Synthesized cells          77,710       78,372
Registers                  25,841       25,930
Setup WNS, SS              +19.9 ps     +17.8 ps
Hold WNS, FF               +8.7 ps      +9.0 ps
Router violations          0            0
=========================  ===========  ==============

Not run
-------

The whole sign-off of ``nlf`` at this RTL was not run: the speed grade's
first whole sign-off had to run alone, and no time was left after it in the
session. Its drop, clocks, routing, DRC, LVS, gate-level simulation, power,
coverage and mutants at this RTL, and the project checks other than the
equivalence and the reset check, are therefore not judged here. Release 1.0.1
(tag ``v1.0.1``) stays the signed-off ``nlf``.
