r18: timing views of the shift mode, and the reset arcs
=======================================================

The layout is the final build of release 1.0 (run r15), copied unchanged.
``make views_abstract views_timing NUM_CORES=4`` wrote the functional and the
shift views at SS, TT and FF in 90 s, ``make views_sdc`` the hand-off SDCs, and
``make views_readback NUM_CORES=4`` read them back in 6 minutes.

Shift views
-----------

``nlf_shift_{SS,TT,FF}.lib`` are written like the functional views, one
corner a session, from ``constraints/nlf_shift.sdc`` less its
``set_driving_cell`` lines. The case analysis that holds ``scan_en`` at 1 is
left out as well, because with it the view has no arc on ``scan_en``. Written
both ways at SS, the two views differed only in the ``scan_en`` pin and by
0.4 ps in the clock tree path of ``core_clk``. Every ``scan_in`` bit has a
setup and a hold arc to ``core_clk``, every ``scan_out`` bit a clock-to-output
arc (``scan_out[15]`` from ``cfg_clk``), and ``scan_en`` setup and hold arcs
to both clocks.

Resets
------

At SS the flat layout read ``core_rst_n`` with 63.7 ps of setup slack under
its ``set_max_delay -ignore_clock_latency`` bound of 283.6 ps: 233.9 ps of
wire and buffers to the recovery check of ``u_core_reset.released``, whose
recovery time is -14.0 ps. The view's setup arc held this path less the
clock latency at the flop, -62.4 ps against 208.0 ps with ideal clocks. The
bound ignores the latency at the top, so the view read the reset about
270 ps optimistic (run r10 on the earlier layout: +434.9 ps against
+163.5 ps). That figure was not measured again on this layout.

Two ways were open: arcs that suit the bound, or no reset arcs and the bound
in the hand-off SDC alone. Without an arc the reset pin of the view is no
endpoint, so the top would not time the bound at all. The views therefore
carry the reset arcs, taken from a second model written in the same session
with ideal clocks. They are the wire and the recovery time, with no latency.
The clock at the check is then ideal, without its slew, and the views read
the resets slightly pessimistic:

======  ==========  =========  =========  ======
Corner  Port        Flat (ps)  View (ps)  Diff
======  ==========  =========  =========  ======
SS      core_rst_n  +63.7      +59.5      -4.1
SS      cfg_rst_n   +1978.5    +1973.1    -5.4
TT      core_rst_n  +137.6     +136.0     -1.6
TT      cfg_rst_n   +1986.0    +1983.0    -3.0
FF      core_rst_n  +175.9     +174.5     -1.4
FF      cfg_rst_n   +1990.2    +1987.8    -2.4
======  ==========  =========  =========  ======

The shift views read the resets with the same differences. The read-back now
judges them, and fails where a view reads a reset more than 5 ps optimistic.
A reset timed without its bound reads about 270 ps pessimistic in the views.

Read-back
---------

In the shift mode, with ``scan_en`` held at 1, OpenSTA passes no clock edge
through the clock gates, and the flat layout left ``scan_in[0]``,
``scan_out[0]`` and several ``in_data`` bits untimed. The shift views are
therefore read back with the ``scan_en`` case line taken out of the hand-off
SDC, on the flat layout and on the views alike. The reference is the flat
layout under that SDC and not under the project SDC. A first, stopped
read-back against the project SDC with ``scan_en`` free showed the views up
to 10.6 ps off (``scan_out[3]`` setup at SS), where they are 0.6 ps off
against the hand-off SDC, so that the two references differ by about 10 ps.
The project SDC presumably picks other reference registers once the gated
flops are clocked, and this was not examined further. With ``scan_en`` held, the
hand-off SDC of the shift mode timed the flat layout as the project SDC did,
within 0.05 ps at every port and corner.

Shift views against the flat layout, worst slack and largest port difference
in ps:

======  ======  =====  =======  =======  ====  ======================
Corner  Ports   Check  Flat     View     Diff  Largest port difference
======  ======  =====  =======  =======  ====  ======================
SS      input   setup  +4550.3  +4549.2  -1.1  -4.4 ``in_data[3]``
SS      input   hold   +36.7    +36.7    +0.1  +3.5 ``in_data[3]``
SS      output  setup  +5657.9  +5657.6  -0.3  -0.6 ``scan_out[3]``
SS      output  hold   +119.8   +119.7   -0.1  -0.6 ``out_data[20]``
TT      input   setup  +4995.6  +4994.8  -0.8  -3.9 ``in_data[3]``
TT      input   hold   +17.0    +17.0    -0.0  +3.4 ``in_data[3]``
TT      output  setup  +5724.7  +5724.4  -0.3  -0.7 ``out_data[49]``
TT      output  hold   +77.0    +76.7    -0.3  -0.3 ``csr_rdata[21]``
FF      input   setup  +5253.9  +5252.8  -1.2  -2.7 ``in_data[3]``
FF      input   hold   +8.9     +8.9     -0.0  +3.0 ``in_data[3]``
FF      output  setup  +5761.9  +5761.7  -0.2  -0.4 ``out_data[40]``
FF      output  hold   +52.7    +52.6    -0.1  -0.3 ``out_data[13]``
======  ======  =====  =======  =======  ====  ======================

The scan ports alone, largest difference in ps:

======  ==============  ==============  ==============  ==============  =============  =============
Corner  scan_in setup   scan_in hold    scan_out setup  scan_out hold   scan_en setup  scan_en hold
======  ==============  ==============  ==============  ==============  =============  =============
SS      -0.0            +0.1            -0.6            -0.2            -1.1           +0.7
TT      +0.1            -0.1            -0.4            -0.2            -0.8           +0.7
FF      +0.0            +0.0            -0.3            -0.2            -1.2           +0.7
======  ==============  ==============  ==============  ==============  =============  =============

The functional views read back as in run r10 on this layout, largest port
difference -4.4 ps at ``in_data[3]`` at SS, -3.9 at TT and +3.0 at FF, and
the hand-off SDCs within 0.05 ps. ``scan_out[15]`` is still left out in the
functional mode. The report ended in ``PASS views agree with the flat
layout``.

The read-back stopped, as it should, on a missing slack report, on one short
of three ports, on an unparsed line and on an SDC without its one ``scan_en``
case line. These were tried on its functions with copies of the reports, not
in a whole run. ``signoff run signoff/nlf.toml --only rebuilt --out
build/signoff-views`` passed (7 of 7 items). With one value of the built
``nlf_shift_TT.lib`` changed to 999.0 it failed
(``nlf/cfg_clk/timing/rise_constraint/values``), and the file was restored.

Not checked
-----------

* The shift views with ``scan_en`` held at 1 against the flat layout, since
  OpenSTA leaves the gated flops untimed there. Sign-off times them in its
  own way.
* The ideal clock at the reset check has no slew. The 5.4 ps for
  ``cfg_rst_n`` at SS was not split between that and the routed net of the
  port.
* A tolerance that fails a view for being pessimistic on a reset. Only
  optimism beyond 5 ps fails.
* The views at a top level, in any tool other than OpenROAD.
* Two runs of the shift views for equal files.
