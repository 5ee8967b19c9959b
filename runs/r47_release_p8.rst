r47: release run of 1.2, nlf_p8
===============================

On the same clean clone of commit a224b6f, once run r46 had ended, ``make
signoff GRADE=p8 NUM_CORES=4 "SIGNOFF_ARGS=--release -j 6"`` was run alone.
The whole make took 142 minutes and ended with exit 0: the release 1.1 flow
to GDS, the ECO, the views, the sign-off of ``signoff/nlf_p8_eco.toml``
under the release bars in 4,788 s, and every project check on the ECO's
files. With run r46 this releases both grades from commit a224b6f, tagged
``v1.2``. (A rehearsal of CI on a commit with the README's release text ran
beside the flow for its first 18 minutes and passed, 13 steps in 1,042 s.)

Start and ECO
-------------

The rebuilt release 1.1 layout equals the released one::

   python3 flow/layout_digest.py /work/rel13/build/p8/flow --expect flow/frozen_p8.sha256
   layout_digest: reading /work/rel13/build/p8/flow/nlf_final.def
   layout_digest: reading /work/rel13/build/p8/flow/nlf_final.gds
   layout_digest: reading /work/rel13/build/p8/flow/nlf_final.v
   9d34290373d95fedb011c7da837d1bc8f5fc5d02e3148b6d70fa7f020c84799d  nlf_final.def  /work/rel13/build/p8/flow
   9d34290373d95fedb011c7da837d1bc8f5fc5d02e3148b6d70fa7f020c84799d  nlf_final.def  flow/frozen_p8.sha256
   74736c4980710c7fe7301f6ad77e950cce14a91d76f6403fede1f5a3280136fd  nlf_final.gds  /work/rel13/build/p8/flow
   74736c4980710c7fe7301f6ad77e950cce14a91d76f6403fede1f5a3280136fd  nlf_final.gds  flow/frozen_p8.sha256
   d50c3a2a643740726b9f9512b1a57f3202b98436800c2d32ee8642967d675a43  nlf_final.v  /work/rel13/build/p8/flow
   d50c3a2a643740726b9f9512b1a57f3202b98436800c2d32ee8642967d675a43  nlf_final.v  flow/frozen_p8.sha256
   layout_digest: the layouts are equal

The ECO's log gives the counts and slacks of runs r42 and r44, line for
line::

   eco: start: nlf, 270356 instances, setup SS 24.06, setup TT 110.06, setup FF 153.99, hold SS 11.98, hold TT 11.30, hold FF 8.74 ps
   eco: start: 0 path ends below 12 ps setup or 5 ps hold
   eco: Vt recovery: 115719 candidate cells, 4679 clock network cells left as they are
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

The ECO's final DEF, GDS and netlist have the digests of run r44
(``python3 flow/layout_digest.py build/p8/eco``)::

   8c60d75c5e9f79e39068a85317883100c891611aceda6ba3deea4dc26e91ad11  nlf_final.def
   4423fb7c3cb9ce0e50a65655816fbe6d34d7ba3f5dca35d58ae74015fb206d48  nlf_final.gds
   931020519fe188fac46aa303325afbbb0eb0ea989e4d948df8429a636fcf651e  nlf_final.v

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 3 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 60 s
   PASS  size         2 of 2 items passed, 79 s
   PASS  grid         7 of 7 items passed, 92 s
   PASS  structure    7 of 7 items passed, 101 s
   PASS  design       14 of 14 items passed, 112 s
   PASS  frozen       7 of 7 items passed, 276 s
   PASS  lvs          7 of 7 items passed, 424 s
   PASS  equiv        6 of 6 items passed, 709 s
   PASS  crossings    8 of 8 items passed, 816 s
   PASS  macros       11 of 11 items passed, 1332 s
   PASS  electrical   13 of 13 items passed, 1489 s
   PASS  parasitics   3 of 3 items passed, 1492 s
   PASS  slack        42 of 42 items passed, 1500 s
   PASS  corners      11 of 11 items passed, 1500 s
   PASS  rtl          6 of 6 items passed, 1731 s
   PASS  bench        13 of 13 items passed, 1937 s
   PASS  coverage     3 of 3 items passed, 2700 s
   PASS  power        4 of 4 items passed, 2932 s
   PASS  exceptions   3 of 3 items passed, 2949 s
   PASS  constrained  19 of 19 items passed, 2950 s
   PASS  clocks       16 of 16 items passed, 2950 s
   PASS  sdc          21 of 21 items passed, 2950 s
   PASS  ir           2 of 2 items passed, 3176 s
   PASS  gatesim      18 of 18 items passed, 3816 s
   PASS  routing      6 of 6 items passed, 3938 s
   PASS  drc          3 of 3 items passed, 4356 s
   PASS  mutants      2 of 2 items passed, 4788 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nlf_p8_eco: 31 passed; not applicable: antenna, levels, faults

The frozen check against the rebuilt release 1.1 DEF: ports, logic,
clock_tree, placement, pins, pin_order and outline each 0 changes, with
cells_added 1, cells_removed 0, cells_resized 26,913, cells_moved 0 and
nets_rerouted 2. The record check compared 25 figures with the rows of run
r45 and found each within its tolerance, and the 11 goals passed. All 117
figures of the report equal those of run r44's report but the RTL
simulation's run time (11.5 s against 10.9 s), so the table of run r44
holds for this run: setup SS/TT/FF +12.6/+109.4/+156.5 ps and +3889.0 ps
in the shift mode at SS, hold SS/TT/FF +16.6/+13.2/+8.7 ps, power at TT
82.87 mW, wire 952,849 um.

Project checks
--------------

All passed on the ECO's files, with the figures of run r44:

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
