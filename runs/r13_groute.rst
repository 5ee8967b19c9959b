r13: global-route overflow in the tile band
============================================

Global route of the r12 layout ended with one vertical gcell edge one track
over the derated capacity, in the band between tile macros 1 and 2. Run r13
finds its cause and widens the band from 21.6 um to 25.92 um (commit
02ea442). The figures below were read from a rebuild of main at commit
48359d6 (the r12 layout, 698,498 um of wire) and from ``make final
NUM_CORES=4`` at commit 02ea442.

Cause
-----

The edge and its neighbours, as the flow reported them::

   [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   violation type: Vertical congestion
       comment: capacity:24 usage:25 congestion:1
       bbox = (69.5400, 15.3900) - (70.1100, 15.9600) on Layer -
   [INFO GRT-9011] Tightest area (67.3, 14.8) (69.5, 17.1) um: 109% of what detailed routing can fill

A gcell is 0.57 um wide. Its vertical layers hold 16 M3, 12 M5 and 9 M7
tracks, and after the 25% reserve of the platform that is 27 tracks. The
edge above had 24 because the VDD strap of the M7 pair at 68.31 to 69.72 um
covers its west edge. No clock buffer, delay cell or hold buffer stands
within 4 um of the edge. All 25 nets on it are data nets of the tile window:
read registers of the four tile macros (``u_tile_buffer.g_macro[*].u_sram.rdata``)
driving the AND-OR selects that end at ``u_core.u_tile_window.pixel_q``.
Of the 546 nets that cross y = 15.96 um between x = 60 and 76 um on a
vertical layer, 213 are driven by a read register, and their pins spread
over 18 um in y on average.

This is a property of the band, not of the clock tree. The 128 read pins of
a tile macro take the lowest 37 um of its 84 um edge, so all 512 read bits
enter the band below y = 39 um, and the slot select that shifts 24 pixels
onto the window slots carries them north-south. The vertical demand of
every gcell column between x = 62 and 74 um was about 20 to 27 tracks
from y = 10 to 30 um, against 24 to 27, and it falls to 15 or less above
y = 50 um. The same area read 109% already in a global route of the placed
design before the clock tree. The clock tree of run r08 adds nothing there
(the cfg_clk chain stands at the north pins and the SRAM clock buffers at
y = 101 um and above). Taken through the clock tree of run r07 on the same
placement, the layout ends global route with no overflow but the same
tightest area at 108%, with the first routes exactly as in the r07 record.
The r08 tree only changed which repairs followed and tipped a full area
over by one track. The result does not depend on the thread count: the
global route database was the same at 3 and 4 threads.

Fix
---

Tile macros 2 and 3 move 4.32 um east, so the band is 25.92 um wide. This
adds about eight gcell columns of vertical tracks where the read bits enter.
The channels of macros 0 and 3, the 10.8 um west clearance and the outline
are unchanged, and ``make check_floorplan`` passes. The MAC array east of
the tile row is 4.32 um narrower, and the weight pair above its centre moves
2.16 um east. The north pins, which are spread east of the weights, move
east by up to 2.16 um, and the pin table of the integration notes is updated
from the final DEF.

::

   r12  [INFO GRT-9038] Overflow of the first routes: 4927 tracks on 3341 gcell edges, 1213 edges short of tracks.
   r12  [INFO GRT-9010] 1 gcell edges exceed the adjusted capacity by 1 tracks; all have free tracks.
   r13  [INFO GRT-9038] Overflow of the first routes: 3871 tracks on 2900 gcell edges, 1190 edges short of tracks.
   r13  no GRT-9010 after the first route, the repairs or the power recovery
   r13  [INFO GRT-9011] Tightest area (66.1, 9.1) (68.4, 11.4) um: 93% of what detailed routing can fill

For margin, the final layout was routed again with a 30% reserve on M3, M5
and M7 in place of 25%. r12 then had 4 edges over capacity and r13 none
(tightest area 94%). ``make congestion_picture`` now draws the worse of the
horizontal and vertical demand of each 2.16 um bin. Its worst vertical bin,
at (71.3, 15.1) um, went from 97% to 81% of the tracks.

.. image:: ../doc/nlf_congestion.png
   :width: 320

Results
-------

Setup and hold come from ``signoff run signoff/nlf.toml --only slack`` on
the final layout of r13 (with ``-D flow=``), and for r12 from its record.
The hold buffers are the census of ``make hold_buffers``.

===============================  ==============  ==============
Figure                           r12             r13
===============================  ==============  ==============
Global-route overflow            1 edge          0
Tightest global-route area       109%            93%
Edges over with a 30% reserve    4               0
Router violations                0               0
Setup WNS, SS                    +25.0 ps        +19.9 ps
Hold WNS, FF                     +8.6 ps         +8.7 ps
Hold buffers                     3,553           3,963
Routed wire length               698,499 um      693,092 um
Vias                             909,339         907,717
Global-route wire length         893,533 um      885,746 um
===============================  ==============  ==============

The worst setup path of r13 is inside the MAC array
(``u_core.g_lane[4].u_mac_lane.g_mac[3].u_mac.acc_first`` to ``acc[23]``),
not in the band. Of the 410 extra hold buffers, the functional paths in one
clock took 407, nearly all of them ending in ``u_core.u_queue``, where the
new clock tree skews them.

Other trials
------------

Each trial was judged at global route, and taken further where it closed.

=================================  ========  =========  ============  =======
Trial                              Overflow  Tightest   Setup, SS     Hold
                                                        (GR / sign)   buffers
=================================  ========  =========  ============  =======
r12 layout                         1         109%       16.6 / +25.0  3,553
r12 floorplan, other placer seed   0         103%       14.3 / -      4,049
Density cap 85% in the band south  0 (1)     107%       12.5 / -      3,947
Band 23.76 um                      0         98%        8.3 / +18.0   4,026
Band 23.76 um, other placer seed   0         99%        8.8 / -       4,193
Band 25.92 um (r13)                0         93%        7.8 / +19.9   3,963
M5 and M7 reserve 20%, GR only     0         109%       11.0 / +18.1  3,544
=================================  ========  =========  ============  =======

GR is the flow's own estimate after global route. The density cap was a
placement blockage with a density limit over the band below y = 33.5 um.
The legalizer treats such a blockage as full and empties it, so the cap had
to be removed before detailed placement. Its flow log ended without
overflow, but a second global route of the same database had one edge over
(the figure in brackets), because the area stayed at 107%. The band of
23.76 um reached 98% and closed, with +18.0 ps of setup and +8.3 ps of hold
at sign-off. The lower reserve on M5 and M7 at global route alone keeps the
placement and the tree of r12, but leaves the area at 109% and only hides it.
It still read +18.1 ps of setup at sign-off (worst path in
``u_core.g_requant[0]``) and +8.5 ps of hold, so the repairs from global
route on moved the setup slack by 7 ps with the placement and the tree
unchanged.
A region adjustment cannot raise the capacity, because it adds to the
reserve of the layer.

Open
----

Setup at SS dropped from +25.0 to +19.9 ps, so slack was given away against
r12, although the worst path lies outside the band. The trial that changed
only the reserve at global route lost 6.9 ps with the r12 placement and
tree, so a loss of this size arises from the repairs after global route
alone. It was not shown that the wider band costs no setup, and no trial
recovered the 5.1 ps. The hold buffer
count rose by 410 (a second seed of the r12 floorplan gave 4,049). Drop and
power were not checked, and neither were DRC, LVS, clocks, electrical and
equivalence on the r13 layout. A whole sign-off is still needed.
