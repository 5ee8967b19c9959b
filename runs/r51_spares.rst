r51: spare cells in both layouts
================================

Neither release layout held spare cells, so a functional fix could not be
made in the metal layers alone. The flow now adds a cluster of ten spare
cells at each point of a grid after the first global placement, once the
scan chains are stitched (``flow/spares.tcl``, chained after
``flow/scan_stitch.tcl``). The specification's section on spare cells gives
the composition and derives the grid. Both grades were built from RTL to GDS
with ``make final NUM_CORES=2`` and ``make final GRADE=p8 NUM_CORES=2`` in
``build/flow`` and ``build/p8/flow``.

The flow files that built both layouts are those of commit 916709b. The
placement step's log::

   nlf     spares: grid of 9 columns and 6 rows, pitch 28.53 x 28.53 um
           spares: 54 clusters, 26 of them moved off a macro or its halo
           spares: 486 gates and tie cells set dont_touch, 54 flops left free
   nlf_p8  spares: grid of 10 columns and 7 rows, pitch 28.03 x 26.69 um
           spares: 70 clusters, 26 of them moved off a macro or its halo
           spares: 630 gates and tie cells set dont_touch, 70 flops left free

A cluster counts as moved when its two rows do not lie wholly on placement
rows at the snapped grid point. In both grades these are the grid points
over the tile macros and over the north macro row and its halo, and each
such cluster moved to the nearest place on rows.

First layout
------------

The first ``nlf`` build left the CLK pin of every spare flop open, because
the step tied only pins of the signal kind and CLK is of the clock kind. The
report at the time judged clusters by their cells alone and passed it. The
step now ties every input pin but the supplies and stops on any input left
untied. The report now also reads the nets and counts a cluster as full only
when each of its cells has every input on the cluster's tie net and every
output open. On the first layout it then failed every cluster::

   spare_report: cluster x0y0: input off the tie net while no output is used: spare_x0y0_sdfh
   spare_report: 25931 of 25931 registers stand farther than 30 um from a full cluster, such as scan_lockup_15
   SPARE REPORT FAIL

Both grades' layouts below were built with the mended step.

Results
-------

``make spare_report`` (``GRADE=p8``) on the final DEFs, committed as
``doc/spares_nlf.rst`` and ``doc/spares_nlf_p8.rst``::

   nlf     spare_report: 25931 registers, 54 spare clusters
           spare_report: 54 full clusters, 0 spare cells in use
           spare_report: farthest register from a full cluster: 21.15 um (u_core.u_ring1.store[1][0][6][25]$_DFFE_PP_)
           SPARE REPORT PASS
   nlf_p8  spare_report: 32954 registers, 70 spare clusters
           spare_report: 70 full clusters, 0 spare cells in use
           spare_report: farthest register from a full cluster: 27.73 um (u_regs.weight_lo[7]$_SDFFE_PP0P_)
           SPARE REPORT PASS

The farthest register of ``nlf_p8`` stands at the north edge in the pin
channel between the two weight macros. The grid points of that part lie on
the macros, and their clusters moved 10 um west and east of them, so the
margin there is 2.27 um, against 10.65 um over the half diagonal in open
core.

The same report on the release 1.1 DEF of ``nlf`` fails, as it must::

   spare_report: 25931 registers, 0 spare clusters
   spare_report: 25931 of 25931 registers stand farther than 30 um from a full cluster, such as scan_lockup_15
   SPARE REPORT FAIL

A copy of the new placed DEF without ``spare_x4y3_xor2`` fails with
``cluster x4y3: missing ['xor2']`` (exit 2).

A read of each final database showed 540 spare cells in ``nlf`` and 700 in
``nlf_p8``, every gate, tie cell and tie net still dont_touch and no flop
dont_touch. Each cell has its planned master, so none was resized, and the
final netlists tie the flops' CLK, D, SE and SI to their cluster's tie net.

================================  ================  ========  ===================  ===========
Check                             nlf, release 1.1  nlf, r51  nlf_p8, release 1.1  nlf_p8, r51
================================  ================  ========  ===================  ===========
Spare clusters                    0                 54        0                    70
Farthest register from a cluster  -                 21.15 um  -                    27.73 um
Hold buffers, make hold_buffers   3,858             3,940     6,125                6,006
Flow's final worst setup slack    -                 +6.18 ps  -                    +29.44 ps
================================  ================  ========  ===================  ===========

The release 1.1 hold buffer counts are those of the rebuilt 1.1 flow layouts.
The flow's final setup slack is its own final report at the slow corner, not
sign-off's.

Project checks
--------------

* ``make check_floorplan`` (both grades): all checks passed. It counts the
  spare flops with the scan flops (25,980 of 25,984 flops in ``nlf``).
* ``make equiv NUM_CORES=4``: EQUIVALENT for both grades (50 s and 86 s).
  The copy of the netlist turns the spare flops into plain flops with the
  rest (``equiv: 25980 scan flops replaced by plain flops in the copy, 54 of
  them spare flops whose QN drives nothing``).
* ``make scan_shift NUM_CORES=2``: 34 passed, 0 failed, for both grades. The
  check leaves out spare flops whose QN drives nothing. A copy of the
  ``nlf`` netlist with ``spare_x0y0_sdfh`` driving a net fails it (``1 scan
  flops of the netlist are in no chain, such as spare_x0y0_sdfh``).
* ``make reset_check NUM_CORES=2``: 16 passed, 0 failed, for both grades. It
  reads the synthesized netlist, which the spare cells do not change.

Sign-off
--------

``signoff run signoff/nlf.toml --only
slack,electrical,placement,structure,design --out build/signoff/spares``,
and the same with ``signoff/nlf_p8.toml`` into ``build/signoff/spares_p8``,
each under the machine-wide lock, gave PASS on all five checks of both
grades (SIGNOFF PARTIAL, since the other checks were not run). Sign-off
needed no entry for the spare cells: structure passed 7 of 7 items with only
the listed lockup latch noted::

   nlf     figures: ... setup_slack_ns=0.011191 hold_slack_ns=0.009369
   nlf_p8  figures: ... setup_slack_ns=0.0328 hold_slack_ns=0.00585

========================  =======================  =======================  =======================  =======================
Slack (ps), SS / TT / FF  nlf, release 1.2         nlf, r51                 nlf_p8, release 1.2      nlf_p8, r51
========================  =======================  =======================  =======================  =======================
Setup, functional mode    +13.9 / +118.5 / +173.6  +11.2 / +117.6 / +170.5  +12.6 / +109.4 / +156.5  +32.8 / +122.4 / +166.3
Hold                      +24.5 / +16.2 / +9.0     +26.1 / +15.4 / +9.4     +16.6 / +13.2 / +8.7     +14.8 / +12.8 / +5.9
========================  =======================  =======================  =======================  =======================

Release 1.2 is the ECO of the 1.1 layout, whose Vt recovery spent setup
slack. The r51 layouts are new placements without it, so the figures
compare layouts and not the spare cells alone.

What stays open
---------------

* The layouts are new placements, so the ECO stage of release 1.2 does not
  apply to them: ``make eco`` checks its start against the release 1.1
  digests and stops. The new layouts therefore lack the 1.2 Vt recovery and
  the ``scan_en`` port buffer, and ``make signoff`` fails at ``make eco``.
  Release 1.3 needs the ECO's edits moved onto the new layouts, or a new
  frozen start.
* No whole sign-off was run, only the five checks above.
* The equivalence copy's rule for unused spare flops was not run on a bad
  input. No spare cell has been used in a fix, so the procedure in the
  integration notes is untried.
* The report measures reach from cell centres on the final DEF. It does not
  judge whether a fix at the limit still meets timing.
