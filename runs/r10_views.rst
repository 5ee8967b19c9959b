r10: hand-off views and their read-back
=======================================

The layout is the final build of main at commit 48359d6, copied unchanged.
``make views NUM_CORES=4`` wrote every view into ``build/views`` in 23
minutes, 15 of them in ``make idle_ratio``. The abstract took under half a
minute, each timing view 8 s and each mode's SDC at each corner about 80 s.
``make views_readback`` then read the views back into OpenROAD at SS, TT and
FF, and compared them with the flat layout timed with its SPEF under the
project SDC of the functional mode.

Abstract
--------

The abstract has the die outline, 258.93 x 173.34 um, and 446 signal pins for
the 446 port bits of the RTL, each with the RTL's direction and on an edge:

======  ======  ====
Layer   Edge    Pins
======  ======  ====
M4      west    163
M4      east    163
M5      north   120
======  ======  ====

The grid names M9 alone as its pin layer, so the abstract script adds the
12 M8 straps of each rail to VDD and VSS. Both rails then have pins on M8 and
M9. Every layer in use, M1 to M9 and the Vt layers, is blocked over the whole
outline.

Constraints
-----------

The project SDC counts port delays from the clock arrival at a reference
register, which sign-off picks in each session. The hand-off SDCs
are resolved in OpenROAD, because the router picks other registers and its
timer credits clock reconvergence on the reference pin's path, which
OpenSTA does not. Timed by the router at SS, the flat layout read output
slacks up to 37.6 ps below OpenROAD's (``out_data[24]``), 14.6 ps of that on
``out_data[25]`` being reconvergence credit. The reference registers at SS:

========  ===============================================  =========  =========
Clock     Reference pin                                    Early ps   Late ps
========  ===============================================  =========  =========
core_clk  ``u_core.u_ring2.store[1][0][0][2]$_DFFE_PP_``   272.5      323.1
cfg_clk   ``u_csr_port.core_addr[4]$_DFF_P_``              290.1      328.3
========  ===============================================  =========  =========

With these arrivals added in, the hand-off SDC times the flat layout as the
project SDC does, within 0.0005 ps at every port but one. ``scan_out[15]``
reads 323.1 ps more setup slack at SS (241.0 at TT, 194.3 at FF), the late
arrival at the reference pin. In the functional mode its only path starts at a
``cfg_clk`` flop and falls under the crossing bound ``set_max_delay
-ignore_clock_latency`` to ``core_clk``, which also ignores the reference
pin's arrival. The hand-off SDC has that arrival in the number, so it is
optimistic for this one port in this mode. It is left open.

The shift-mode SDCs were checked once by hand in the same way, outside
``make views_readback``, with ``flow/views_readback.tcl`` run on the flat
layout under ``constraints/nlf_shift.sdc`` and under each corner's hand-off
SDC. Every port other than the clocks agreed within 0.0005 ps at SS, TT and
FF. The shift mode has no exception that ignores clock latency between the
clocks.

Timing views
------------

Each view was written with its corner alone loaded and without
``set_driving_cell``. The read-back drives the view's pins as the flat layout
is driven (BUFx4 on every input, the SDC's loads), under the hand-off SDC of
the same corner. Clock ports, the two resets, ``scan_en`` and ``scan_out[15]``
are left out of the table and shown below it.

======  =======  =====  ==========  ==========  =======  ==================
Corner  Ports    Check  Flat (ps)   View (ps)   Diff     Largest port diff
======  =======  =====  ==========  ==========  =======  ==================
SS      inputs   setup  +41.5       +41.3       -0.2     -3.8 ``in_data[2]``
SS      inputs   hold   +38.2       +38.2       0.0      +3.5 ``in_data[2]``
SS      outputs  setup  +103.5      +103.4      -0.1     -0.6
SS      outputs  hold   +116.6      +116.5      -0.1     -0.5
TT      inputs   setup  +122.4      +122.1      -0.3     -3.7 ``in_data[2]``
TT      inputs   hold   +17.5       +17.5       -0.1     +3.2 ``in_data[2]``
TT      outputs  setup  +180.6      +180.6      0.0      -0.7
TT      outputs  hold   +74.9       +74.8       -0.1     -0.3
FF      inputs   setup  +165.9      +165.9      0.0      -2.5 ``in_data[2]``
FF      inputs   hold   +8.8        +8.8        0.0      +2.6 ``in_data[2]``
FF      outputs  setup  +214.5      +214.3      -0.2     -0.4
FF      outputs  hold   +50.9       +50.9       0.0      -0.3
======  =======  =====  ==========  ==========  =======  ==================

Output slack
------------

Outputs off by up to 13.3 ps at SS (7.5 TT, 4.8 FF) had been seen in an
earlier read-back with no record of its set-up, and those figures were not
reproduced here. Two causes were found that move output slack by that much.

The model's clock-to-output arcs are nominal, while its setup and hold arcs
hold the 5% derates of the clock and data paths inside the block. The
read-back therefore derates the model like any cell. Left underated, the
views read the outputs 5% of the clock-to-output delay too well, and the
read-back fails:

======  ======  =====================  ====================
Corner  Check   Diff, model underated  Diff, model derated
======  ======  =====================  ====================
SS      setup   +25.5                  -0.1
SS      hold    +21.2                  -0.1
TT      setup   +18.3                  0.0
TT      hold    +15.3                  -0.1
FF      setup   +14.4                  -0.2
FF      hold    +11.9                  0.0
======  ======  =====================  ====================

The second cause is the flat reference itself: timed by the router rather
than OpenROAD, the outputs move by up to 37.6 ps at SS, as above. With the
model derated and OpenROAD on both sides, the outputs agree within 0.7 ps at
every corner, so output load and the clock port's slew account for no more
than that. The view's clock pin takes 6.69 fF and the BUFx4 drive 14.2 ps at
SS, against 6.69 fF and 14.5 ps in the flat layout.

The input residual of up to 3.8 ps is the driving cell on the port net. In
the flat layout BUFx4 drives the routed net of ``in_data[2]`` (14.99 fF,
34.1 ps, 55.6 ps slew at the port and 64.0 ps at the first buffer), and in the
read-back the same 14.99 fF lumped as the view's pin capacitance (25.9 ps,
49.9 ps). The setup arc takes the slew into account, which leaves 3.8 ps. A
Liberty view can't carry the resistance of the net behind its pin, and this
was not analysed further.

What the views don't carry
--------------------------

=================  ==========  ==========  =====================================
Port (SS)          Flat setup  View setup  Constraint
=================  ==========  ==========  =====================================
``core_rst_n``     +163.5      +434.9      ``set_max_delay -ignore_clock_latency``
                                           283.6 ps, hold false path
``cfg_rst_n``      +1979.0     +2260.3     ``set_max_delay -ignore_clock_latency``
                                           2000 ps, hold false path
``scan_out[15]``   +249.8      +254.9      ``cfg_clk`` to ``core_clk`` bound with
                                           ``-ignore_clock_latency``
``scan_en``        -           -           case analysis 0, no arc in the view
=================  ==========  ==========  =====================================

The model writer leaves out exceptions with ``-to``, and a bound that ignores
clock latency can't be applied to an arc that contains it. The resets'
arcs are plain setup arcs against their clocks, without hold. ``scan_out[15]``
ends chain 15 on a ``cfg_clk`` flop and in the functional mode falls under the
register-port crossing bound, which the hand-off SDC itself does not reproduce
for this port (see Constraints), so its view figure compares nothing. ``scan_en`` carries no arc, and the slack that
OpenSTA gives for the port (-606.7 ps at SS, flat and view alike) is the
negative of its input delay with no path behind it. There is no view of the
shift mode, and its scan exceptions are not in any view. The read-back prints
these four ports at every corner but does not judge them.

Sign-off
--------

``signoff run signoff/nlf.toml --only rebuilt --out build/signoff-views``
passed (4 of 4 items). With one arc of ``views/nlf_TT.lib`` changed from
212.33 to 222.95 ps it failed (``nlf/cfg_clk/timing/cell_rise/values``), and
the file was restored. Two runs of the abstract and of the SS view gave equal
files, and the SDCs equal after the library cell derates were sorted.

Not checked: the shift-mode SDCs against a timing view (there is none), the
GDS beyond its copy from the flow, and the LEF by a router at a top. OpenROAD
read the LEF only.

Read-back on the layout of run r15
----------------------------------

The views were written again from the layout with the 25.92 um tile band
(run r13), and ``make views_readback NUM_CORES=4`` was run on the build of
the whole sign-off r15. The abstract again had 446 signal pins for the 446
port bits (163 west, 163 east, 120 north), and both rails had pins on M8 and
M9. The hand-off SDCs matched the project SDC within 0.05 ps at every corner.
The views against the flat layout, worst port slack in ps:

======  ======  ======  ======  ======  ====  ===========================
Corner  Ports   Check   Flat    View    Diff  Largest port difference
======  ======  ======  ======  ======  ====  ===========================
SS      input   setup   +34.8   +34.3   -0.5  -4.4 at ``in_data[3]``
SS      input   hold    +36.4   +36.4   +0.1  +3.5 at ``in_data[3]``
SS      output  setup   +84.0   +83.9   -0.1  -0.6 at ``scan_out[3]``
SS      output  hold    +120.1  +120.0  -0.1  -0.6 at ``out_data[20]``
TT      input   setup   +117.3  +117.2  -0.1  -3.9 at ``in_data[3]``
TT      input   hold    +16.7   +16.6   -0.0  +3.4 at ``in_data[3]``
TT      output  setup   +166.3  +166.1  -0.2  -0.7 at ``out_data[49]``
TT      output  hold    +77.3   +77.0   -0.3  -0.3 at ``csr_rdata[21]``
FF      input   setup   +162.1  +161.8  -0.2  -2.7 at ``in_data[3]``
FF      input   hold    +8.7    +8.7    -0.0  +3.0 at ``in_data[3]``
FF      output  setup   +206.9  +206.9  -0.1  -0.4 at ``out_data[40]``
FF      output  hold    +52.9   +52.8   -0.1  -0.3 at ``out_data[13]``
======  ======  ======  ======  ======  ====  ===========================

The largest difference is again on an input, now 4.4 ps at SS, from the
routed net of the port that the views lump into a pin capacitance. The ports
left out of the comparison are the same as above.
