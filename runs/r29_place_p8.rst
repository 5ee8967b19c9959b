r29: placed timing and the tile band of the speed grade
=======================================================

Run r26 left the speed grade's placed timing at SS, with ideal clocks, at
-110.9 ps (15.6% of the 709 ps period), against the aim of about 5% in review
finding DR15. Its worst paths were not the lane broadcasts that run r21 had
fixed in the RTL, but short paths of x1 cells on placed wires::

   Startpoint u_regs.req_addr[3]$_DFFE_PP_ (SDFHx1_ASAP7_75t_L)
    10    9.3  124.5  106.3  106.3 ^ u_regs.req_addr[3]$_DFFE_PP_/QN (SDFHx1_ASAP7_75t_L)
     3   12.3  190.5  145.1  251.4 ^ _134779_/Y (AND3x1_ASAP7_75t_R)
     ...
     1   19.5   77.4   57.8  639.7 v load_slew16386/Y (BUFx3_ASAP7_75t_R)
     1    0.7   21.7  106.8  746.4 v _187724_/Y (OA211x2_ASAP7_75t_L)
                             758.4   data arrival time
                            -110.9   slack (VIOLATED)   u_regs.misc_value_q[0]

The next were the loader's framer (``header_inflight`` -62.0 ps,
``in_ready`` -60.5 ps) and the packer's output registers (``out_pixel``
-60.4 ps, ``out_valid`` -52.4 ps). The placement's design repair fixes slew,
capacitance and fan-out only, so each of these paths kept the sizes of
synthesis, such as an AND3x1 driving 12.3 fF in 145 ps. Sizing and buffering
mend them; the RTL was not changed for them.

Each trial below started from the netlist and floorplan of run r26 (the
build at commit ab6e165) and ran with 4 threads from the floorplan through
the clock tree and global route, then global route again with 30% of the
vertical tracks in reserve (``flow/groute_reserve.tcl``). Each took about six
minutes, beside the whole sign-off of run r28.

Trials
------

A. ``flow/place_repair.tcl`` as ``POST_RESIZE_TCL``: ``repair_timing -setup``
   after the placement's design repair, with the ideal clocks of placement.
   Hold is left to the repair after the clock tree.

B. A, with the band widened one step to 36.72 um.

C. A, with each lane's and requant unit's registers in an inclusive region
   of its own (eight strips of 14.9 um from x = 140.4 um, west to east, up to
   y = 138.24 um) and the packer's in a strip at the east edge.

D. A, with a soft placement blockage capped at 35% density over the band's
   west half (x 56.16 to 72.36 um, y 1.08 to 30.24 um).

E. A, with a soft blockage capped at 45% over the band's whole width, from
   the core's south edge to 15.12 um above the tile row (x 56.16 to 90.72 um,
   y 1.08 to 34.56 um).

Slacks are at SS in ps. "Repair" gives the worst slack before and after the
setup repair at placement (``3_4_place_resized.log``); "placed" is the report
after detailed placement (``nlf_placed.rpt``); the tightest area is laypnr's
GRT-9011 figure of the flow's global route and of the route with the reserve.

=====  ===============  =======  =======  =======  ============  ==========  =========
Trial  Repair           Placed   Tree     Global   Hold buffers  Tightest    Reserve
                                          route    tree + route  area        route
=====  ===============  =======  =======  =======  ============  ==========  =========
r26    none             -110.9   +5.7     +25.3    3,873+2,646   93%         -
A      -119.6 / +4.5    +14.7    -0.6     +11.3    3,610+2,162   97%         96%
B      -135.9 / +12.9   +17.1    +0.1     +9.3     3,300+2,331   108%        102%
C      -215.1 / +13.8   -1436.2  -        -        -             -           -
D      -111.2 / +14.5   +16.8    -        +15.7    3,533+2,442   97%         92%
E      -168.2 / -10.4   -7.1     -5.3     +12.8    3,809+2,417   93%         92%
=====  ===============  =======  =======  =======  ============  ==========  =========

Trial E's tree count is the sum of three hold rounds (3,690, 2 and 117).

* The repair alone (A) met the placed aim, with 747 fewer hold buffers, but
  the tightest area rose from 93% to 97% at the same place, (63.8, 23.9) um,
  and to 96% with the reserve, over the 95% of DR17. The cells there were the
  same window-store multiplexers (517 cells in r26 and 499 in A in a
  12 x 11 um window) at the same density of about 60%, so the demand is that
  of the wires: the read bits of tile macro 0 pass under macro 1, in the
  17.28 um that the lifted row leaves, and turn north into the band beside
  macro 1's lowest read pins.
* A wider band (B) made that corner worse, 108%: more cells came into the
  band's south end.
* The regions of C doubled the wire length of global placement
  (1,819,275 um against 877,097 um for A), and detailed placement then moved
  cells up to 162.8 um; placed timing read -1,436.2 ps (TNS -93,741.6 ps).
  The trial was stopped there. The lanes stay where the placer puts them:
  side by side between the tile buffers and the east edge, though not in
  order, and the packer's registers south of the lanes' centre.
* A blockage over the band's west half (D) only moved the tightest area east
  of its edge, to (73.0, 23.9) um at 97%.
* Over the band's whole width (E), the tightest area fell to 93% at global
  route and 92% with the reserve, and the placed timing read -7.1 ps (TNS
  -27.7 ps), 1.0% of the period. The blockage costs some setup at placement,
  which the repair after the clock tree makes up (+12.8 ps at global route).

Result
------

Commit 8acabc2 took A and E into the speed grade's flow: ``flow/place_repair.tcl``
runs after the placement's design repair (``flow/config_p8.mk``), and the soft
45% blockage was drawn in ``flow/floorplan_p8.tcl``. Its first build passed
the flow, but the placed picture and ``make check_floorplan`` stopped on the
placed DEF::

   ERROR (DEFPARS-6543): The defined BLOCKAGES PLACEMENT statement has either COMPONENT, PUSHDOWN, SOFT or PARTIAL defined.

DEF allows a placement blockage to be soft or partial, not both, and the same
line stood in the final DEF that sign-off reads. Commit a841f0d makes the
blockage in ``flow/band_density_p8.tcl`` before the first global placement,
from the edges of tile macros 1 and 2 (x 56.14 to 90.72 um, y 1.08 to
34.56 um), and ``flow/place_repair.tcl`` removes it once the repair is done,
so that no database after placement holds it.

That build passed ``signoff run signoff/nlf_p8.toml --only slack,electrical
-j 4`` on setup (+28.8 ps) and hold (+7.7 ps), but failed the electrical
check::

   fail port_buffers: 1 ports meet logic with no buffer or pad between: out_ready

The placement's setup repair had rebuilt the logic behind the inverter that
global placement's port buffering put on ``out_ready`` into an OR2x6 and a
buffer, both on the port's net. Commit 2a81a1f notes the ports with a buffer
or inverter of their own before the repair and buffers again each one that
lost it (443 ports, one buffered again). The setup repair then ends at
-16.9 ps, since the new buffer comes after it, and the repair after the clock
tree closes it.

The build of commit 2a81a1f (``make final place check_floorplan
groute_reserve GRADE=p8 NUM_CORES=4``, 5 min 14 s)::

   place_repair: before setup repair
   worst slack max -110.0
   place_repair: out_ready buffered again
   place_repair: 443 buffered ports, 1 buffered again
   place_repair: removed the band's density cap
   place_repair: after setup repair
   worst slack max -16.9
   placed: cells (no fill, taps or decap) 114647
   placed: core 280.26 x 186.84 um, utilization 63.9% (cells and taps 22222 um2, macros 11236 um2)
   worst slack max -14.5
   tns max -28.7
   check_floorplan: all checks passed
   [INFO GRT-9011] Tightest area (53.6, 20.5) (55.9, 22.8) um: 93% of what detailed routing can fill; 0.0% of the die is above 100%.
   groute_reserve: [INFO GRT-9011] Tightest area (91.2, 34.2) (93.5, 36.5) um: 92% of what detailed routing can fill

=========================  ==============  ==============
Figure                     r26             2a81a1f
=========================  ==============  ==============
Placed WNS / TNS, SS       -110.9 / -854   -14.5 / -28.7
Setup after the tree       +5.7            +7.6
Setup at global route      +25.3           +13.9
Hold buffers, tree+route   3,873+2,646     3,749+2,375
Tightest area, route       93%             93%
Tightest area, reserve     -               92%
Router violations          0               0
Setup, sign-off SS         +32.2           +28.0
Hold, sign-off FF          +6.2            +9.0
=========================  ==============  ==============

The placed timing at SS with ideal clocks is -14.5 ps, 2.0% of the period,
within the aim of about 5% in DR15, and the band's tightest area is 93% at
global route and 92% with the 30% reserve, within the 95% of DR17. The
sign-off figures come from ``--only slack,electrical -j 4`` on the final
layout, which passed. Run r30 is the whole sign-off of this build. The
flow of ``nlf`` is unchanged, so its layout of run r28 stands.

Checks in the scripts
---------------------

``flow/place_repair.tcl`` stops the flow when it finds other than one density
cap to remove, or when a port stays without a buffer of its own after being
buffered again. The first was seen to fail once: sourced on the placed
database of this build (``3_4_place_resized.odb``, whose cap is already
removed), it stopped with::

   Error: neg_place_repair.tcl, 3 place_repair: found 0 soft partial blockages, expected the band's one

The second, and ``flow/band_density_p8.tcl``'s stops on a missing tile macro
or an empty band, were not seen to fail.

