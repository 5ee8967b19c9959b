r22: floorplan and first placement of the speed grade nlf_p8
============================================================

The speed grade ``nlf_p8`` is the released RTL at P = 8 in its own outline,
a core of 692 rows of 5,190 sites (280.26 x 186.84 um, die 282.42 x
189.00 um) given by the 62% rule of release 1.0. Until this run it was
placed with the P = 5 floorplan on the larger core. Run r22 gives it its own
floorplan (``flow/floorplan_p8.tcl``), its own addition to the power grid
(``flow/pdn_p8.tcl``) and its own bump feed points
(``signoff/nlf_p8.sources.toml``), and judges the tile window band at global
route, before any detailed route. The figures come from
``make place GRADE=p8``, ``make groute GRADE=p8``,
``make groute_reserve GRADE=p8``, ``make ir_early GRADE=p8`` and
``make units GRADE=p8``, all with 4 threads, at commit e15498e.

Cause
-----

At P = 8 the tile window's slot select grows from 9 to 12 slots and its
centre pixels from 5 to 8 lanes, while the 512 read bits of the four tile
macros stay the same. The 25.92 um band of release 1.0 was sized for five
lanes, and the MAC array is 60% larger in an outline only 9% wider.

Floorplan
---------

The floorplan follows the data flow from west to east:

* The input pins spread along the west edge, with the loader behind them
  and the four halo row macros in the north-west corner above it.
* The tile buffers stand in a row near the south edge, buffer 0 facing east
  and buffer 1 west, so that macros 1 and 2 open onto the tile window band
  and macros 0 and 3 onto their own 10.8 um channels.
* The line-buffer rings follow the halo store on the north edge, above the
  window former.
* The weight pair stands above the centre of the lane array, which lies
  between the tile buffers and the 21.6 um strip at the east edge that is
  meant for the packer.
* The output pins are on the east edge, and clocks, resets, the register
  port and scan on the north edge east of the weights, as in ``nlf``.

Band sizing
-----------

The band carries two cones of logic: the slot select from the 480 tile read
registers to the window store and the centre pixels, and the store's row
output to the lanes' operand registers. ``flow/band_nets.py`` traced them
through the P = 8 synthesis netlist and the release 1.0 netlist of the r15
build, with these net counts:

===================================  ======  ======
Cone                                 P = 5   P = 8
===================================  ======  ======
Read registers to the window store   2,729   3,291
Window store to the operand rows     1,577   2,230
Both                                 4,306   5,521
===================================  ======  ======

P = 8 has 1.282 times the nets. At P = 5 the 25.92 um band filled 94% of
what detailed routing can fill with a 30% reserve (run r13), so P = 8 needs
25.92 x 1.282 x 94 / 95 = 32.9 um for 95%. This is rounded up to 34.56 um,
the next 2.16 um step at which row edges and M4 tracks meet.

With the tile row on the south edge, as in release 1.0, the band's south end
still read 105%. The tightest area was short of horizontal tracks, where
the read bits of macros 0 and 3 enter the band over macros 1 and 2 on M6,
the only horizontal layer free over them. A wider band did not help, so
the row was lifted off the edge, which lets those bits and the window rows
pass under the macros on M2 and M4 as well. Each trial below was taken
through the clock tree to global route:

==================================  =========  ==========  ================
Trial                               Overflow   Tightest    Placed WNS, SS
==================================  =========  ==========  ================
P = 5 floorplan (run r20)           -          -           -62.6 ps
34.56 um, rings beside the weights  -          -           -227.3 ps
34.56 um, on the edge               1 edge     105%        -94.3 ps
38.88 um, on the edge               1 edge     102%        -
43.20 um, on the edge               3 edges    104%        -
34.56 um, lifted 8.64 um            0          101%        -
34.56 um, lifted 17.28 um           0          94%         -53.9 ps
==================================  =========  ==========  ================

The overflowed edges of the trials on the edge lay at x = 130.5 um, in the
centre of the core among the clock tree's root nets, and not in the band.
With the rings beside the weights, the sequencer and the second ring window
moved east, away from the tile window, and its control paths to the
sequencer failed by 227 ps at placement, so the rings stayed beside the
halo store. A dash means that the trial was not taken to that stage.

Power grid
----------

``flow/pdn_p8.tcl`` sources the shared grid unchanged and adds one M5 pair
just east of each north macro pair that has open core east of it (at 136.90
and 220.06 um). Without it, the rails between the weights' east halo and the
next full M5 strap were fed from one end only, and the register port's
clock gates there read 3.36% of drop (VDD), 4 nodes over the 3% limit, while
the rest of the core stayed under 2%. The shared grid, and with it the grid
of ``nlf``, is unchanged.

Results
-------

``make check_floorplan GRADE=p8`` passed all its checks on the placed DEF
(utilization 63.7%, every macro's pin edge facing its channel, 16 scan
chains). Synthesis took 18 s, the floorplan 13 s, placement with its report 70 s,
the clock tree 117 s, global route 45 s (``make groute`` 165 s in all), the
route with the wider reserve 4 s and the early drop 7 min 11 s.

Placement::

   placed: cells (no fill, taps or decap) 114700
   placed:   flops          32787
   placed:   clock_gates     4030
   placed:   buffers         4842
   placed: core 280.26 x 186.84 um, utilization 63.7% (cells and taps 22146 um2, macros 11236 um2)
   worst slack max -53.9
   tns max -290.0

Global route, then again with 30% of the M3, M5 and M7 tracks in reserve::

   [INFO GRT-9038] Overflow of the first routes: 3718 tracks on 3254 gcell edges, 1526 edges short of tracks.
   [INFO GRT-9011] Tightest area (76.4, 13.7) (78.7, 16.0) um: 94% of what detailed routing can fill
   no GRT-9010 after the first route, the repairs or the power recovery
   groute_reserve: 0 gcell edges over capacity
   [INFO GRT-9011] Tightest area (76.4, 13.7) (78.7, 16.0) um: 93% of what detailed routing can fill
   congestion_picture: horizontal worst bin in the window at 75.6 13.0 um, 70% of its tracks, 690 bins
   congestion_picture: vertical worst bin in the window at 77.8 43.2 um, 75% of its tracks, 686 bins

The window is the band between tile macros 1 and 2 with the strip below
them (x 56.14 to 90.70 um, y 1.08 to 103.44 um). The tightest area of the
whole die lies in it, at 94% of what detailed routing can fill, and at 93%
with the 30% reserve. Its worst bins are at 70% and 75% of their tracks
counted in the picture's own way, which splits the two directions.

Early static drop with the estimated power (vectorless, every clock gate
enabled, SRAMs at the specification's figures)::

   standard cells (Liberty)            44.27 mW
   SRAMs (12, specification figures)   30.00 mW
   total                               74.27 mW
   VDD   13.78 mV   1.97 %  at (115.5060, 71.5500) um on M1
   VSS   14.00 mV   2.00 %  at (59.4810, 38.3400) um on M1
   within the limit

The bump lattice of ``signoff/nlf_p8.sources.toml`` has 24 VDD bumps with
360 feed points and 15 VSS bumps with 270.

The worst placed paths at SS, before the clock tree and its repairs:

=============================================  ========  ===========  ==============================
Path                                           Slack     Endpoints    Cause
=============================================  ========  ===========  ==============================
``u_packer.stage_head`` to ``out_data``        -53.9 ps  9            output registers far from the
                                                                      packer, on long wires
``u_core.u_sequencer.stage_tap`` to            -50.1 ps  2            tap select broadcast to the
``g_lane[0].u_mac_lane.operand_q``                                    lanes (design review DR15)
=============================================  ========  ===========  ==============================

These 11 endpoints make up the -290.0 ps of TNS. The tap select path is the
broadcast that the RTL fix of finding DR15 addresses, and it is left to that
fix. After the clock tree and the repairs, global route estimated -11.6 ps
of setup (TNS -14.8 ps). The same floorplan without the M5 pairs of the
power grid estimated +10.7 ps, so this figure moves by 20 ps between runs.

.. image:: ../doc/nlf_p8_placed.png
   :width: 320

.. image:: ../doc/nlf_p8_congestion.png
   :width: 320

Before and after
----------------

The P = 5 column is release 1.0: the sign-off run r15 and, for the figures
that sign-off does not give, the flow's placed report of the same layout and
the global-route figures of run r13.

===============================  =====================  =========================
Figure                           nlf, P = 5 (r15, r13)  nlf_p8, P = 8 (r22)
===============================  =====================  =========================
Core                             256.77 x 171.18 um     280.26 x 186.84 um
Tile window band                 25.92 um, on the edge  34.56 um, lifted 17.28 um
Placed cells (no taps)           83,096                 114,700
Flip-flops                       25,842                 32,787
Utilization, placed              63.4%                  63.7%
Setup WNS / TNS, SS, placed      -48.1 / -604.4 ps      -53.9 / -290.0 ps
Setup WNS, SS, global route      +7.8 ps                -11.6 ps
Setup WNS, SS, sign-off          +19.9 ps               not yet
Hold WNS, FF, sign-off           +8.7 ps                not yet
Global-route overflow            0                      0
Tightest global-route area       93%                    94%
Same with a 30% reserve          94%                    93%
Global-route wire length         885,746 um             1,219,847 um
Routed wire length               693,092 um             not yet
Static drop, VDD / VSS           1.86% / 1.56%          1.97% / 2.00% (early)
Power, typical corner            66.5 mW (workload)     74.3 mW (vectorless)
===============================  =====================  =========================

The P = 5 drop and power are sign-off's, from the workload's activity, and
the P = 8 ones are the early estimate, so the two rows do not compare like
for like. "Not yet" marks figures that need a detailed route.

Open
----

The data flow sets the macros and pins, and the placer is free inside the
core. ``make units`` shows that it did not keep the lanes side by side: the
register centres of the eight lanes lie between x = 179 and 245 um, with
overlapping spreads, and their requant units lie south of them. The packer's
registers stand at x = 101 to 151 um near the south edge, not at the east
edge, and its output registers are pulled towards the east pins, which
gives the worst placed path. A trial that fenced the packer's registers into
a 10.8 um strip at the east edge read -72.0 ps and -9,494 ps of TNS at
placement, and global route ended with 6 edges over and its tightest area at
96%, so it was not kept. No guide was tried for the lanes.

Not run: detailed routing, the clock tree's own report, hold, and any
sign-off group of ``signoff/nlf_p8.toml``. The drop is the early estimate
with vectorless activity, not sign-off's ir check with the workload. The
outline is the one that the 62% rule gives, and it is not yet written into
the speed grade's configuration as a goal. The grid of ``nlf`` was not
rebuilt: it is unchanged because ``flow/pdn.tcl`` is unchanged and
``flow/pdn_p8.tcl`` is read only by the speed grade. The congestion
picture's band window for ``nlf`` in the Makefile was not run.
