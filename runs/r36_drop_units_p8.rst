r36: the speed grade's drop at the east row ends, and the units in place
========================================================================

Run r30 read a static drop of 2.38% on VSS for ``nlf_p8``, against 1.93% in
run r26, under the 3% limit in both. This run traced the rise on the drop maps
of the two whole sign-offs (``VSS.voltage.csv``, ``VDD.voltage.csv`` and the
``*.current.csv`` files of the ``ir`` step), with the power of each instance
as sign-off gave it to the solver, and drew the final placement of both grades
coloured by unit (``make unit_picture``). No flow step, grid or sign-off was
run.

The ``ir`` items of the two sign-off reports::

   r26  drop/VSS  1.9326 % (at most 3), 13.5 mV at clkbuf_leaf_56__034000_ (273.996, 102.6)
   r26  drop/VDD  1.8404 % (at most 3), 12.9 mV at rebuffer13084 (281.07, 102.87)
   r30  drop/VSS  2.3804 % (at most 3), 16.7 mV at _141094_ (280.26, 45.9)
   r30  drop/VDD  2.0681 % (at most 3), 14.5 mV at u_core.g_lane[3].u_mac_lane.g_mac[7].u_mac.product_carry_q[22]$_DFFE_PP_ (278.451, 119.61)

Cause
-----

The grid and the bumps are the same in both runs. The special nets of the two
final DEFs are identical, and both solves were fed at the same 360 VDD and 270
VSS points. The rise therefore comes from where the current is drawn.

Every peak of both runs lies on the last 10 um of a cell row. The M1 and M2
rails meet the grid only at the M5 straps, which stand 10.8 um apart, and the
last pair stands at x = 271.38 um (VSS) and 271.57 um (VDD), 9.96 um short of
the core's east edge at 281.34 um. East of it each rail is fed from its west
end alone, at about 28 ohm a micron (M1 and M2 in parallel with the sign-off's
sheet resistances), so that each cell there adds its current times its
distance from the strap. In run r30 the five worst VSS rail ends each carry a
clock tree leaf buffer, a BUFx12f drawing 38 to 43 uA, 4.0 to 5.5 um out, and
the five worst VDD rail ends carry the same five buffers. At the VSS peak,
``clkbuf_leaf_99__034000_`` draws 40.2 uA with its VSS pin 4.7 um out, and the
rail climbs from 9.05 mV at the last cell west of the strap to 16.66 mV at the
row's end. ``_141094_``, the cell that the report names, is a lane 4 full
adder drawing 1.2 uA that happens to be the last cell on that rail. In run r26
the peak's rail end held one BUFx16f, ``clkbuf_leaf_56__034000_`` at 74.1 uA,
only 2.6 um out, and its step was 3.79 mV over 9.74 mV west of the strap.

The leaf buffers of the MAC clock (net ``_034000_``, from
``u_core.u_mac_gate``) each drive the clock gates of one patch of lanes 3 and
4, which stand against the east edge in both layouts, and the clock tree puts
each buffer among its gates. In run r30 five BUFx12f leaves of 10 to 12 gates
each landed in the rail ends, where run r26 had one leaf of that clock there,
a BUFx16f of 23 gates. The placement repair and the band's density cap of run
r29 changed no clock tree setting. They moved the clock gates, and the tree's
clustering followed them. The rise is therefore the grid's one-ended rail ends
meeting the clock tree's leaf buffers, and it will move with any new
placement.

The spot at (280.26, 45.9) is fed from the VSS bump at (241.21, 44.5), in the
easternmost VSS column, 39 um west of it. By the grid's geometry the current
comes from that bump's M9 straps (x = 240.68 and 247.88 um) along the M8 VSS
straps at y = 40.58 and 53.08 um, down the M7 straps at x = 262.98 and 273.78
um to the M6 strap at y = 44.79 um, and down the last M5 strap, whose via
stack at x = 271.38 um passes 78.3 uA into the rail. The VDD bumps reach x =
266.21 um and the VSS bumps only 241.21 um, so VSS is the worse rail at this
edge. The doubled M7 and M9 straps of the grid stop at x = 259.7 um, 21.6 um
short of the core's edge, because in ``nlf`` that band holds the packer. In
``nlf_p8`` it holds lanes 3 and 4 (5.48 mW of cells in run r30, 3.25 mW of it
in the two lanes, and 5.21 mW in run r26).

Cells on the peak rail
----------------------

Cells east of the last strap on the rail at y = 45.9 um, in both rows that
share it (fill left out). The unit is that of ``make unit_picture``.

=====  =======================================  ====================  ========  ==========
Run    Instance                                 Cell                  Current   Unit
=====  =======================================  ====================  ========  ==========
r30    ``clkbuf_leaf_99__034000_``              BUFx12f_ASAP7_75t_L   40.17 uA  clock tree
r30    9 ``g_mac[5]`` product registers         SDFHx1, SDFHx2        33.80 uA  lane 4
r30    ``_141094_``                             FAx1_ASAP7_75t_R      1.24 uA   lane 4
r30    all 11 cells                                                   75.2 uA
r26    ``clockgate$_2059``                      ICGx2_ASAP7_75t_L     7.29 uA   lane 4
r26    6 ``g_mac[5]`` accumulator registers     SDFHx1, SDFHx2        17.29 uA  lane 4
r26    2 inverters and a hold buffer            INVx1, INVx2, BUFx2   0.69 uA   lane 4, flow
r26    all 10 cells                                                   25.3 uA
=====  =======================================  ====================  ========  ==========

On r26's peak rail (y = 102.6 um) the same count gives 76.9 uA in run r26,
74.1 uA of it in ``clkbuf_leaf_56__034000_``, and 10.6 uA of lane 4 cells in
run r30.

Before and after
----------------

=================================================  ===============  ===============
Figure                                             r26              r30
=================================================  ===============  ===============
VSS drop, worst                                    13.5 mV, 1.93%   16.7 mV, 2.38%
VDD drop, worst                                    12.9 mV, 1.84%   14.5 mV, 2.07%
VSS drop, average (solver)                         3.60 mV          3.64 mV
Total power in the solve                           83.3 mW          84.0 mW
Power east of the last M5 strap                    2.19 mW          2.26 mW
Clock tree buffers there, their power              12, 106 uW       13, 184 uW
Largest VSS rail-end step                          4.09 mV          7.61 mV
VSS rail ends with a step over 3 mV                5                13
VDD rail ends with a step over 3 mV                5                14
Worst VSS rail, drop at its strap                  9.74 mV          9.05 mV
=================================================  ===============  ===============

A rail-end step is the highest drop east of the last strap less the drop of
the last cell west of it on the same rail.

Grid change this calls for
--------------------------

No grid was changed. One M5 strap pair at the east end of the core, in the
speed grade's grid (``flow/pdn_p8.tcl``), would feed the row ends from both
sides::

   add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 \
       -offset [expr {$core_x1 - $core_x0 - 1.0}] -number_of_straps 1

This puts VSS at x = 280.34 um and VDD at 280.53 um, joined to the M6 straps
above and to the rails below like the rest. A model of the r30 peak rail alone
(the rail resistance above, the sign-off's instance currents, strap nodes held
at their own level) gives 8.8 mV of step as built, against 7.6 mV in the
solve, and 3.5 mV with the pair. That is an estimate, and no grid was built or
solved with the pair. The strap must be checked against the north M5 pins,
which the speed grade's floorplan spreads up to 1.08 um west of the core's
east edge, and against the east M4 pins. The outline does not move. Extending
the doubled M7 and M9 straps to the east edge for ``nlf_p8`` might lower the
level at the strap as well. That was not estimated.

Units in place
--------------

``make unit_picture`` (``flow/unit_picture.py``) reads the final DEF and the
cell LEFs and writes ``doc/nlf_units.png`` and ``doc/nlf_p8_units.png``. Cells
whose names keep the hierarchy take the unit of their prefix. Cells that
synthesis left without one (``_NNNNNN_`` and ``clockgate$_N``) take the unit
of the named cells that they feed, through buffers and other such cells, and
the picture draws those feeding more than one unit light grey. Buffers that
the flow added (clock tree, hold, repair, port and scan buffers) stay grey
whatever they drive, as do synthesized cells that feed no named cell, and fill
and taps are dark grey. The core's own selects and clock gates take the
sequencer's colour.

::

   unit_picture: nlf, die 282.42 x 189.00 um, 270356 components, 135052 nets
   unit_picture: by name 33442 cells, synthesized without a prefix 72174, flow buffers 15236, fill and taps 149504
   unit_picture: 0 names match no rule
   unit_picture: synthesized cells feeding several units 5168, feeding no named cell 171

``nlf`` (run r28) gave 26,282, 51,709, 10,804 and 116,037 on the same line,
3,879 cells feeding several units and 199 feeding none. Its first run printed
``1 names match no rule, such as scan_en_split_1``, and that buffer was added
to the flow's.

Centres of each unit's cells in um, with the middle 80% of x:

=========  ========================  ========================  ========================
Unit       nlf (r28)                 nlf_p8 (r30)              nlf_p8 (r26)
=========  ========================  ========================  ========================
lane 0     176.7, 79.8 (143..222)    178.0, 86.7 (149..199)    179.7, 77.7 (145..204)
lane 1     209.7, 77.6 (194..236)    182.4, 79.3 (166..203)    188.8, 70.9 (165..211)
lane 2     178.6, 67.7 (157..229)    212.3, 80.4 (207..227)    235.5, 84.8 (230..250)
lane 3     202.8, 67.7 (177..235)    254.9, 84.3 (247..275)    253.9, 78.2 (247..274)
lane 4     186.8, 75.0 (149..232)    258.6, 96.4 (247..278)    258.0, 96.2 (248..278)
lane 5                               237.3, 81.5 (231..252)    222.1, 73.4 (214..237)
lane 6                               222.0, 96.4 (212..236)    199.3, 101.1 (172..226)
lane 7                               185.6, 100.8 (163..206)   187.9, 113.6 (163..216)
packer     247.8, 56.7 (241..256)    154.8, 35.6 (141..169)    153.0, 35.3 (140..169)
=========  ========================  ========================  ========================

In ``nlf`` the five lanes are mixed in patches over one block east of the
window former, and the packer stands against the east edge. In ``nlf_p8`` the
lanes run west to east in the order 0, 1, 7, 2, 6, 5, 3, 4 (r30), in patches,
and the packer stands east of tile macro 3, below the west end of the lanes.
Run r29's trial C had placed the lanes in strips of 14.9 um in the order 0 to
7 from x = 140.4 um, with the packer at the east edge, and was dropped after
its placed timing read -1,436.2 ps. Lanes 3 and 4 took the east edge in both
placements of the speed grade, so there the band that the grid leaves without
doubled straps holds MAC lanes, not the packer.

``flow/unit_picture.py`` stops on a DEF that it can't read, that holds no
placed component or that has no nets. Each was seen once through ``make
unit_picture`` with ``FINAL_DEF`` pointed at such a file, and make stopped
each time::

   unit_picture: error: cannot read the DEF: [Errno 2] No such file or directory: '.../missing.def'
   unit_picture: error: .../no_components.def has no placed components
   unit_picture: error: .../no_nets.def has no NETS, so cells without a hierarchical name can't take a unit
   make: *** [Makefile:131: unit_picture] Error 1

Not checked
-----------

* The grid change above was not built, placed or solved. Its effect is the
  estimate of a one-rail model, which read 16% above the solve as built
  on that rail.
* Drop maps of both runs were drawn for this trace (the largest drop in each
  1 um bin, and the difference of the two runs) and are not committed, since the table
  above says what they show.
* ``nlf``'s own row ends, 8.07 um east of its last M5 strap at 249.78 um,
  were not traced. The packer stands there.
* The unit of a cell without a hierarchical name comes from its fan-out and
  was not compared with the synthesis's own grouping. The centres above
  include such cells.
* The instance currents are sign-off's activity at the typical corner, as
  the solver took them, with the SRAMs by their typical models, so they are
  estimates.
