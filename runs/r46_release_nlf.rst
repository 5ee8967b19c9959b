r46: release run of 1.2, nlf
============================

Commit a224b6f, which holds the recorded figures of both grades' ECOs, was
cloned afresh, build/ was pointed at an empty folder, and ``make signoff
NUM_CORES=4 "SIGNOFF_ARGS=--release -j 8"`` was run alone. The whole make
took 106 minutes and ended with exit 0: the release 1.1 flow to GDS, the
ECO, the views of the ECO, the sign-off of ``signoff/nlf_eco.toml`` under
the release bars in 3,529 s, and every project check on the ECO's files.
Release 1.2 is this commit, tagged ``v1.2`` once run r47 had passed too.

Start and ECO
-------------

The rebuilt release 1.1 layout equals the released one::

   python3 flow/layout_digest.py /work/rel13/build/flow --expect flow/frozen_nlf.sha256
   layout_digest: reading /work/rel13/build/flow/nlf_final.def
   layout_digest: reading /work/rel13/build/flow/nlf_final.gds
   layout_digest: reading /work/rel13/build/flow/nlf_final.v
   aad099be183b114ebc8b82281bd3eb50bc11332a6ebaa7262811bddd971ce258  nlf_final.def  /work/rel13/build/flow
   aad099be183b114ebc8b82281bd3eb50bc11332a6ebaa7262811bddd971ce258  nlf_final.def  flow/frozen_nlf.sha256
   818a9f2ab327ba41f24f5d2deae60ce94046cfd8a061bef569d151f6f5c03b93  nlf_final.gds  /work/rel13/build/flow
   818a9f2ab327ba41f24f5d2deae60ce94046cfd8a061bef569d151f6f5c03b93  nlf_final.gds  flow/frozen_nlf.sha256
   774a8f9d35d0234ea4f53e12a34a18cf29a251ac5936ac80bcb184557b6f79f1  nlf_final.v  /work/rel13/build/flow
   774a8f9d35d0234ea4f53e12a34a18cf29a251ac5936ac80bcb184557b6f79f1  nlf_final.v  flow/frozen_nlf.sha256
   layout_digest: the layouts are equal

The ECO's log gives the counts and slacks of runs r41 and r43, line for
line::

   eco: start: nlf, 204832 instances, setup SS 9.14, setup TT 121.78, setup FF 176.21, hold SS 23.71, hold TT 15.17, hold FF 9.21 ps
   eco: start: 1 path ends below 12 ps setup or 5 ps hold
   eco: Vt recovery: 84718 candidate cells, 3760 clock network cells left as they are
   eco: Vt recovery: 5879 cells SL to R
   eco: Vt recovery: 12616 cells L to R
   eco: Vt recovery: 1515 cells SL to L
   eco: Vt recovery: 20010 cells swapped in all
   eco: fill: removed 108530 fill and decap cells
   eco: port buffer: scan_en had 7 loads, now eco_port_buf_scan_en18008 (BUFx4f_ASAP7_75t_L) drives them
   eco: port buffers: 1 added
   eco: placement: 68773 cells locked, 20011 free, 0 start cells moved
   eco: routing: 2 nets to route again: eco_port_scan_en17713 scan_en
   eco: routing: 0 router violations
   eco: fill: placed 108532 fill and decap cells
   eco: end: 204835 instances, setup SS 12.01, setup TT 114.97, setup FF 173.78, hold SS 23.96, hold TT 16.04, hold FF 8.99 ps

The ECO's final DEF, GDS and netlist have the digests of run r43
(``python3 flow/layout_digest.py build/eco``)::

   cc5989bcc12826395eb15c68b78add64b1affc1651ac12f2782e6c798d168bb1  nlf_final.def
   718a44aeea021523eba8057c1cead9ba2a80ed9a5a85bb8be811368d06b3111c  nlf_final.gds
   efb503700aeb6e74179a6ebf52cc5ced06ed2296c77fd1df41b796adb5595ac6  nlf_final.v

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 55 s
   PASS  size         2 of 2 items passed, 59 s
   PASS  grid         7 of 7 items passed, 73 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  design       14 of 14 items passed, 114 s
   PASS  frozen       7 of 7 items passed, 273 s
   PASS  parasitics   3 of 3 items passed, 323 s
   PASS  electrical   13 of 13 items passed, 325 s
   PASS  slack        42 of 42 items passed, 340 s
   PASS  corners      11 of 11 items passed, 344 s
   PASS  equiv        6 of 6 items passed, 470 s
   PASS  lvs          7 of 7 items passed, 489 s
   PASS  crossings    8 of 8 items passed, 601 s
   PASS  exceptions   3 of 3 items passed, 1278 s
   PASS  constrained  19 of 19 items passed, 1278 s
   PASS  clocks       16 of 16 items passed, 1278 s
   PASS  sdc          21 of 21 items passed, 1279 s
   PASS  bench        13 of 13 items passed, 1549 s
   PASS  macros       11 of 11 items passed, 1567 s
   PASS  rtl          6 of 6 items passed, 1961 s
   PASS  coverage     3 of 3 items passed, 2167 s
   PASS  routing      6 of 6 items passed, 2384 s
   PASS  power        4 of 4 items passed, 2438 s
   PASS  ir           2 of 2 items passed, 2836 s
   PASS  gatesim      18 of 18 items passed, 3157 s
   PASS  drc          3 of 3 items passed, 3188 s
   PASS  mutants      2 of 2 items passed, 3529 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        8 of 8 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nlf_eco: 31 passed; not applicable: antenna, levels, faults

The frozen check against the rebuilt release 1.1 DEF: ports, logic,
clock_tree, placement, pins, pin_order and outline each 0 changes, with
cells_added 1, cells_removed 0, cells_resized 20,010, cells_moved 0 and
nets_rerouted 2. The record check compared 24 figures with the rows of run
r41 and found each within its tolerance. The goals passed with setup at SS
+13.9 ps in the functional mode and +3975.1 ps in the shift mode (at least
+10 ps), hold at FF +9.0 ps in both (at least 0), and 1 cell added (at most
4). All 116 figures of the report equal those of run r43's report but the
RTL simulation's run time (18.4 s against 14.9 s), so the tables of runs
r41 and r43 hold for this run: setup SS/TT/FF +13.9/+118.5/+173.6 ps, hold
SS/TT/FF +24.5/+16.2/+9.0 ps, power at TT 66.27 mW, wire 676,277 um.

Project checks
--------------

All passed on the ECO's files, with the figures of run r43:

* Vt mix: SLVT 2.87%, RVT 89.98%, PASS. Leakage against the rebuilt
  release 1.1 DEF (``make leakage``)::

                     reference     layout reduction %
     SLVT count %        11.20       2.87
     RVT count %         69.15      89.98
     TT uW             220.947     86.495       60.85
     SS uW            1572.466    714.989       54.53
     TT leakage 60.85% below the reference, limit at least 30%: PASS
     SS leakage 54.53% below the reference, limit at least 30%: PASS
     LEAKAGE PASS

* Idle ratio 10.56%, PASS. ``make views_rename_check``: 10 passed, 0 failed.
* ``make views_sdc_compare``: 0 port differences in 446 ports in each
  mode and corner.
* ``make views_readback``: PASS. The largest port difference is 0.7 ps
  (``scan_out[10]`` setup at SS in both modes). With ``scan_en`` free::

     Port slack (ps) in the shift mode with scan_en free, flat layout under the hand-off SDC against the views, model derate sdc
     corner ports  check  handoff     view   diff  largest port difference
     SS     input  setup  +4060.9  +4061.0   +0.0  +0.0 at scan_en
     SS     input  hold     -25.7    -25.8   -0.1  -0.1 at scan_en
     TT     input  setup  +4679.3  +4679.3   +0.0  +0.0 at scan_en
     TT     input  hold     -19.8    -19.9   -0.1  -0.1 at scan_en
     FF     input  setup  +5029.7  +5029.8   +0.1  +0.1 at scan_en
     FF     input  hold     -18.9    -18.9   -0.0  -0.0 at scan_en

* ``make scan_shift``: 34 passed, 0 failed. ``make reset_check``: 16
  passed, 0 failed. ``make equiv``: EQUIVALENT, with ``scan_en`` held
  at 0.
