r53: Vt recovery as a step of the flow
======================================

Release 1.2 recovered leakage by an ECO on the routed release 1.1 layouts.
This run moves that recovery into the flow: ``flow/vt_recovery.tcl`` runs at
the start of the fill step on ``5_2_route.odb``, and the fill, final report
and GDS merge follow on the recovered database. Both grades were built with
``make final NUM_CORES=2`` into ``build/flow`` and ``build/p8/flow``, then
measured with ``make leakage``, ``make vt_mix`` and ``signoff run
signoff/<grade>.toml --only slack,power,goals``.

Timing of the swaps
-------------------

The first trial made the swaps in the fill step's own session, under the
flow's SDC. That SDC holds the clock tree step's hold margins at the SRAM
clock pins and no case analysis of ``scan_en``, and it read the start at
50.1 ps of setup and -87.6 ps of hold at the slow corner, against 9.1 ps and
23.7 ps in the ECO. A second trial read the functional SDC in a session of
its own, but timed the estimated wires, because ``extract_parasitics``
alone does not annotate the timer (58.2 ps and -21.9 ps). Both were stopped.
The step now writes a SPEF of the extraction and reads it back, and its
start agrees with the ECO's to 0.1 ps at the slow corner::

   vt_recovery: routed: 88783 cells, RVT 61395 (69.15%), LVT 17448 (19.65%), SLVT 9940 (11.20%)
   vt_recovery: start: nlf, 96302 instances, setup slow 9.20, setup fast 173.15, hold slow 23.70, hold fast 9.21 ps
   vt_recovery: start: 1 path ends below 12 ps setup or 5 ps hold
   vt_recovery: Vt step at 17 ps: 809 swapped, 630 taken back, setup slow 12.01, setup fast 171.86, hold slow 23.95, hold fast 8.98 ps
   vt_recovery: Vt recovery: 20055 cells swapped in all
   vt_recovery: recovered: 88783 cells, RVT 79960 (90.06%), LVT 6320 (7.12%), SLVT 2503 (2.82%)

The step times the flow's two corners, slow and fast, where the ECO also
timed TT, so its swaps differ slightly from the ECO's (20,055 against 20,010
for ``nlf``).

With the ECO's thresholds, down to 17 ps, the speed grade's cell leakage at
TT came out at 135.808 uW, 0.024 uW above release 1.2's 135.784 uW (``make
leakage`` failed). One more threshold at 14 ps in ``flow/config_p8.mk``
brought it to 134.288 uW. ``nlf`` keeps the thresholds of the ECO.

Results
-------

=================================  ==================  ==================  ==================  ==================
Figure                             ``nlf`` 1.2 (r46)   ``nlf`` r53         ``nlf_p8`` 1.2      ``nlf_p8`` r53
                                                                           (r47)
=================================  ==================  ==================  ==================  ==================
SLVT / LVT / RVT, routed           11.20 / 19.65 /     11.20 / 19.65 /     11.46 / 19.32 /     11.46 / 19.32 /
                                   69.15%              69.15%              69.22%              69.22%
SLVT / LVT / RVT, final            2.87 / 7.15 /       2.82 / 7.12 /       3.21 / 7.04 /       3.14 / 7.05 /
                                   89.98%              90.06%              89.75%              89.80%
Cells swapped                      20,010              20,055              26,913              27,035
Cell leakage, TT                   86.495 uW           86.052 uW           135.784 uW          134.288 uW
Cell leakage, SS                   714.989 uW          712.067 uW          1080.196 uW         1071.195 uW
Setup, SS, func, sign-off          +13.879 ps          +13.879 ps          +12.597 ps          not run
Setup, SS, shift, sign-off         +3975.1 ps          +3977.2 ps          -                   not run
Hold, FF, func / shift, sign-off   +8.964 ps           +8.964 / +8.964 ps  +8.680 ps           not run
Setup, func, SS, OpenSTA probe     +12.02 ps           +10.61 ps           -                   +11.45 ps
Hold, func, FF, probe              -                   +9.01 ps            -                   +8.50 ps
Hold, shift, FF, probe             +7.83 ps            +7.83 ps            -                   +8.73 ps
Power at TT, sign-off              66.266 mW           66.263 mW           82.866 mW           not run
=================================  ==================  ==================  ==================  ==================

The routed mix of both grades equals that of release 1.1, whose layouts the
flow rebuilds up to detailed routing. Before the recovery was added, the
``nlf`` build with ``VT_RECOVERY=0`` matched the release 1.1 digests, and
``make eco`` on it gave the ECO's DEF, GDS and netlist of run r43 byte for
byte (digests ``cc5989bc...``, ``718a44ae...``, ``efb50370...``), after its
recovery procedures had moved into ``flow/vt_swap.tcl``.

Timing
------

``signoff run signoff/nlf.toml --only slack,power,goals --out
build/signoff/vt`` waited 55 minutes on the machine's sign-off lock and then
took 20 minutes::

   PASS  slack        42 of 42 items passed, 201 s
   PASS  power        4 of 4 items passed, 1076 s
   ERROR goals        5 of 8 items passed, 0 s
   figures: power_mw=66.263 period_ns=0.709 setup_slack_ns=0.013879 hold_slack_ns=0.008964

The five goals of this run passed. The three that failed belong to the
locked limits (``lane_cycles_per_block``, ``latency_over_compute_cycles``,
``die_area_um2``) and need figures of checks that ``--only`` left out. The
worst setup path at SS reads +13.879 ps, as in release 1.2, and the power
at TT is 0.003 mW below release 1.2's 66.266 mW. The same run for
``nlf_p8`` (``build/p8/signoff/vt``) was still waiting on the lock when this
record was written, so the speed grade has no sign-off figures here. No
rows were written to ``runs/signoff.csv``.

In the speed grade's place, an OpenSTA session by hand (not part of the
project) timed each final netlist with its SPEF under the project SDC of
each mode, at SS and FF. On the ECO's layout of release 1.2 it read
+12.02 ps of setup at SS (sign-off +13.9 ps) and +7.83 ps of shift hold at
FF (sign-off +9.0 ps), so it reads lower than sign-off. The probe is no
sign-off.

The step times its swaps on a SPEF of the routed database before fill. The
final report extracts again after fill, and on that SPEF the worst setup
path at SS reads lower: +10.61 ps against +11.92 ps on the step's SPEF
(``nlf``), +11.45 ps against +11.83 ps (``nlf_p8``), both with the final
netlist. The ECO timed on the final report's SPEF, after fill, and read the
same as its probe (+12.01 and +12.02 ps). Placing the fill in the step's
session before the extraction would remove the difference.

Run times
---------

At 2 threads the fill step took 210 s for ``nlf`` and 267 s for ``nlf_p8``,
against a few seconds without the recovery. ``make final GRADE=p8`` took
18.7 minutes from synthesis with the first thresholds, and 5.3 minutes from
the routed database with the 14 ps step. The ``nlf`` build was run in parts
(7.3 minutes to global route, 1.6 minutes to GDS without the recovery, 4.6
minutes from the routed database with it).

Checks
------

``make leakage`` now compares the layout with release 1.2's figures
(``LEAKAGE_CEILING``). On the release 1.1 layout it failed as it should::

   TT leakage 220.947 uW, limit at most 86.495 uW: FAIL
   SS leakage 1572.466 uW, limit at most 714.989 uW: FAIL
   LEAKAGE FAIL

Its bad-input run (``tests/leakage/run_bad_inputs.py``) passed with three
new cases of the ceiling. ``make vt_recovery_bad`` fed the step five bad swap
lists and caught each: a failed timing session, no list, an unknown cell, an
unknown master, and another cell in place of a Vt twin.

Notes
-----

* The flow folders of this run were brought up to date with ``make -o
  flow/config.mk`` (``-o flow/config_p8.mk`` for the second speed grade
  build), because the edits to those files touched only the fill step. The
  routed databases were not rebuilt.
* The ECO's closing slack line times the wires of its start, because
  ``flow/eco.tcl`` extracts without reading the result back. Its swaps are
  timed correctly, on the final report's SPEF.
* Not run: the sign-off of ``nlf_p8``, a whole sign-off of either grade, the
  views, the project checks other than the leakage, Vt mix and the bad-input
  runs, and ``make test``.
