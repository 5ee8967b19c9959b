r44: release run of 1.2, nlf_p8 (FAIL: record)
==============================================

On the same clean clone of commit bf17bb6, once run r43 had ended, ``make
signoff GRADE=p8 NUM_CORES=4 "SIGNOFF_ARGS=--release -j 6"`` was run alone.
The whole make took 132 minutes: the release 1.1 flow to GDS, the ECO, the
views, the sign-off of ``signoff/nlf_p8_eco.toml`` under the release bars
in 4,458 s, and every project check on the ECO's files. It ended with exit 2,
because the sign-off gave **SIGNOFF FAIL** on one check:

::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for nlf_p8_eco: run once with --record, and commit it

The release bars compare every figure with the recorded ones, and the
speed grade's ECO had none: the sign-off with ``--record`` that was to write
them (run r42) was cut off when the machine stopped. The other 30 checks
passed, and every project check passed. Run r45 signs off the same build
with ``--record``. Release 1.2 therefore still needs both grades' ``make
signoff`` from one commit that holds those rows.

Start and ECO
-------------

The rebuilt release 1.1 layout equals the released one::

   python3 flow/layout_digest.py /work/rel/build/p8/flow --expect flow/frozen_p8.sha256
   layout_digest: reading /work/rel/build/p8/flow/nlf_final.def
   layout_digest: reading /work/rel/build/p8/flow/nlf_final.gds
   layout_digest: reading /work/rel/build/p8/flow/nlf_final.v
   9d34290373d95fedb011c7da837d1bc8f5fc5d02e3148b6d70fa7f020c84799d  nlf_final.def  /work/rel/build/p8/flow
   9d34290373d95fedb011c7da837d1bc8f5fc5d02e3148b6d70fa7f020c84799d  nlf_final.def  flow/frozen_p8.sha256
   74736c4980710c7fe7301f6ad77e950cce14a91d76f6403fede1f5a3280136fd  nlf_final.gds  /work/rel/build/p8/flow
   74736c4980710c7fe7301f6ad77e950cce14a91d76f6403fede1f5a3280136fd  nlf_final.gds  flow/frozen_p8.sha256
   d50c3a2a643740726b9f9512b1a57f3202b98436800c2d32ee8642967d675a43  nlf_final.v  /work/rel/build/p8/flow
   d50c3a2a643740726b9f9512b1a57f3202b98436800c2d32ee8642967d675a43  nlf_final.v  flow/frozen_p8.sha256
   layout_digest: the layouts are equal

The ECO's log::

   eco: start: nlf, 270356 instances, setup SS 24.06, setup TT 110.06, setup FF 153.99, hold SS 11.98, hold TT 11.30, hold FF 8.74 ps
   eco: start: 0 path ends below 12 ps setup or 5 ps hold
   eco: Vt recovery: 115719 candidate cells, 4679 clock network cells left as they are
   eco: Vt step at 150 ps: 5374 swapped, 0 taken back, setup SS 23.24, setup TT 110.04, setup FF 153.97, hold SS 11.98, hold TT 11.30, hold FF 8.74 ps
   eco: Vt step at 100 ps: 13398 swapped, 0 taken back, setup SS 23.24, setup TT 110.02, setup FF 153.95, hold SS 11.98, hold TT 11.30, hold FF 8.74 ps
   eco: Vt step at 70 ps: 7827 swapped, 0 taken back, setup SS 17.30, setup TT 109.98, setup FF 151.34, hold SS 15.99, hold TT 13.06, hold FF 8.51 ps
   eco: Vt step at 50 ps: 3980 swapped, 84 taken back, setup SS 12.14, setup TT 106.74, setup FF 150.83, hold SS 15.87, hold TT 12.97, hold FF 8.50 ps
   eco: Vt step at 40 ps: 1980 swapped, 265 taken back, setup SS 12.01, setup TT 106.77, setup FF 150.86, hold SS 15.87, hold TT 12.97, hold FF 8.50 ps
   eco: Vt step at 32 ps: 1570 swapped, 483 taken back, setup SS 12.04, setup TT 106.91, setup FF 150.99, hold SS 15.87, hold TT 12.97, hold FF 8.50 ps
   eco: Vt step at 26 ps: 1340 swapped, 614 taken back, setup SS 12.03, setup TT 107.13, setup FF 151.17, hold SS 15.74, hold TT 12.87, hold FF 8.50 ps
   eco: Vt step at 21 ps: 1281 swapped, 784 taken back, setup SS 12.03, setup TT 104.62, setup FF 151.35, hold SS 15.74, hold TT 12.87, hold FF 8.50 ps
   eco: Vt step at 17 ps: 1156 swapped, 902 taken back, setup SS 12.01, setup TT 103.43, setup FF 151.11, hold SS 15.74, hold TT 12.87, hold FF 8.50 ps
   eco: Vt recovery: 16944 cells L to R
   eco: Vt recovery: 7861 cells SL to R
   eco: Vt recovery: 2108 cells SL to L
   eco: Vt recovery: 26913 cells swapped in all
   eco: fill: removed 141218 fill and decap cells
   eco: port buffer: scan_en had 5 loads, now eco_port_buf_scan_en26882 (BUFx4f_ASAP7_75t_L) drives them
   eco: port buffers: 1 added
   eco: placement: 93927 cells locked, 26914 free, 0 start cells moved
   eco: routing: 2 nets to route again: eco_port_scan_en26375 scan_en
   eco: routing: 0 router violations
   eco: fill: placed 141218 fill and decap cells
   eco: end: 270357 instances, setup SS 12.01, setup TT 103.43, setup FF 151.11, hold SS 15.74, hold TT 12.87, hold FF 8.50 ps
   eco: written: /work/rel/build/p8/eco/results/asap7/nlf/base/6_1_fill.odb.tmp

The ECO's final DEF, GDS and netlist have these digests (``python3
flow/layout_digest.py build/p8/eco``)::

   8c60d75c5e9f79e39068a85317883100c891611aceda6ba3deea4dc26e91ad11  nlf_final.def
   4423fb7c3cb9ce0e50a65655816fbe6d34d7ba3f5dca35d58ae74015fb206d48  nlf_final.gds
   931020519fe188fac46aa303325afbbb0eb0ea989e4d948df8429a636fcf651e  nlf_final.v

The counts equal those of run r42: 26,913 cells swapped, one port buffer,
no start cell moved, two nets routed again, no router violation.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 53 s
   PASS  size         2 of 2 items passed, 56 s
   PASS  grid         7 of 7 items passed, 76 s
   PASS  structure    7 of 7 items passed, 77 s
   PASS  design       14 of 14 items passed, 105 s
   PASS  frozen       7 of 7 items passed, 245 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  crossings    8 of 8 items passed, 629 s
   PASS  equiv        6 of 6 items passed, 1154 s
   PASS  macros       11 of 11 items passed, 1191 s
   PASS  bench        13 of 13 items passed, 1407 s
   PASS  electrical   13 of 13 items passed, 1479 s
   PASS  parasitics   3 of 3 items passed, 1481 s
   PASS  slack        42 of 42 items passed, 1488 s
   PASS  corners      11 of 11 items passed, 1488 s
   PASS  rtl          6 of 6 items passed, 1559 s
   PASS  coverage     3 of 3 items passed, 1585 s
   PASS  power        4 of 4 items passed, 2132 s
   PASS  exceptions   3 of 3 items passed, 2365 s
   PASS  clocks       16 of 16 items passed, 2366 s
   PASS  constrained  19 of 19 items passed, 2366 s
   PASS  sdc          21 of 21 items passed, 2366 s
   PASS  ir           2 of 2 items passed, 2649 s
   PASS  routing      6 of 6 items passed, 2937 s
   PASS  drc          3 of 3 items passed, 3917 s
   PASS  gatesim      18 of 18 items passed, 3984 s
   PASS  mutants      2 of 2 items passed, 4458 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL nlf_p8_eco (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

The frozen check against the rebuilt release 1.1 DEF: ports, logic,
clock_tree, placement, pins, pin_order and outline each 0 changes, with
cells_added 1, cells_removed 0, cells_resized 26,913, cells_moved 0 and
nets_rerouted 2. No ``except`` entry was needed. The goals passed: setup at
SS +12.6 ps in the functional mode and +3889.0 ps in the shift mode (at least
+10 ps), hold at FF +8.7 ps in both (at least 0), 1 cell added (at most 4),
56.37 frames a second of 1080p.

======================================  ========================  ========================
Figure                                  1.1 (r39)                 ECO (r44)
======================================  ========================  ========================
Setup slack, func, SS                   +28.0 ps                  +12.6 ps
Setup slack, func, TT                   +114.0 ps                 +109.4 ps
Setup slack, func, FF                   +158.5 ps                 +156.5 ps
Hold slack, func, SS                    +13.5 ps                  +16.6 ps
Hold slack, func, TT                    +12.3 ps                  +13.2 ps
Hold slack, func, FF                    +9.0 ps                   +8.7 ps
Setup slack, shift, SS / TT / FF        -                         +3889 / +3928 / +3948 ps
Hold slack, shift, SS / TT / FF         -                         +16.6 / +13.2 / +8.7 ps
Cell leakage, TT (``make leakage``)     322.3 uW                  135.8 uW (-57.9%)
Cell leakage, SS                        2270.3 uW                 1080.2 uW (-52.4%)
SLVT / LVT / RVT cells                  13,850 / 23,342 / 83,648  3,881 / 8,507 / 108,453
SLVT / RVT share                        11.46% / 69.22%           3.21% / 89.75%
Power at TT, load window                83.97 mW                  82.87 mW
Leakage in sign-off's power, SRAMs too  1.798 mW                  1.660 mW
Static drop, VDD / VSS                  2.07% / 2.38%             2.04% / 2.35%
Wire length                             952,847 um                952,849 um
Vias                                    -                         1,216,177
Placed cells                            120,840                   120,841
Idle power ratio                        7.58%                     7.32%
======================================  ========================  ========================

The 1.1 figures are those of run r39 and of the records of runs r30 and r39;
a dash marks a figure not carried into those records. The ECO's setup slack
at SS (+12.6 ps) lies 15.4 ps below release 1.1's: the ECO's timer, on the
flow's own extraction, held every path end at 12 ps or more, and on this
layout that extraction read the start's worst path at 24.1 ps where
sign-off read 28.0 ps.

Project checks
--------------

All passed on the ECO's files:

* Vt mix: SLVT 3.21%, RVT 89.75%, PASS. Leakage against the rebuilt release
  1.1 DEF (``make leakage GRADE=p8``)::

                     reference     layout reduction %
     SLVT count %        11.46       3.21
     RVT count %         69.22      89.75
     TT uW             322.309    135.784       57.87
     SS uW            2270.265   1080.196       52.42
     TT leakage 57.87% below the reference, limit at least 30%: PASS
     SS leakage 52.42% below the reference, limit at least 30%: PASS
     LEAKAGE PASS

* Idle ratio 7.32%, PASS. ``make views_rename_check``: 10 passed, 0 failed.
* ``make views_sdc_compare``: 0 port differences in 446 ports in each
  mode and corner.
* ``make views_readback``: PASS. The largest port difference is 1.0 ps
  (``out_data[130]`` hold at SS in both modes), and the bounded ports
  agree within 0.4 ps (``core_rst_n``). With ``scan_en`` free::

     Port slack (ps) in the shift mode with scan_en free, flat layout under the hand-off SDC against the views, model derate sdc
     corner ports  check  handoff     view   diff  largest port difference
     SS     input  setup  +4360.7  +4360.3   -0.4  -0.4 at scan_en
     SS     input  hold     -30.8    -30.7   +0.1  +0.1 at scan_en
     TT     input  setup  +4847.1  +4846.7   -0.4  -0.4 at scan_en
     TT     input  hold     -29.2    -29.3   -0.1  -0.1 at scan_en
     FF     input  setup  +5118.9  +5118.7   -0.2  -0.2 at scan_en
     FF     input  hold     -31.6    -31.7   -0.1  -0.1 at scan_en

* ``make scan_shift``: 34 passed, 0 failed. ``make reset_check``: 16
  passed, 0 failed. ``make equiv``: EQUIVALENT, with ``scan_en`` held
  at 0.
