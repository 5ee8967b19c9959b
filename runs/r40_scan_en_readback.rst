r40: scan_en read-back of the nlf_p8 shift views
================================================

The layout is the speed grade's final build of run r30, and the views are
those written at commit aedf5b0 (the committed ``nlf_p8`` views). Nothing was
rebuilt. ``make views_readback GRADE=p8 NUM_CORES=3`` (12 min) was run once
to repeat the miss, and its report was the same, byte for byte, as the one
beside the views. Every other figure here comes from single-threaded OpenROAD
sessions that read what the read-back reads: the kit's Liberty with the clock
gates open, the final DEF and SPEF under the read-back's shift SDC with
``scan_en`` free (``nlf_shift_scan_en_CORNER.sdc``), and the view
``nlf_p8_shift_CORNER.lib`` in the wrapper ``nlf_top`` under the same SDC.
The ``nlf`` figures come from the same sessions on the build of run r28.

The miss
--------

The read-back fails on ``scan_en`` alone::

   FAIL shift_scan_en view SS input setup: scan_en differs by -6.6 ps
   FAIL shift_scan_en view TT input setup: scan_en differs by -5.8 ps
   FAIL shift_scan_en view FF input setup: scan_en differs by -5.3 ps

   Port slack (ps) in the shift mode with scan_en free, flat layout under the hand-off SDC against the views, model derate sdc
   SS     input  setup  +4364.5  +4357.9   -6.6  -6.6 at scan_en
   SS     input  hold     -46.7    -43.7   +3.0  +3.0 at scan_en

======  ====================  ====================  ====================  ====================
Corner  ``nlf_p8`` setup      ``nlf_p8`` hold       ``nlf`` setup         ``nlf`` hold
======  ====================  ====================  ====================  ====================
SS      -6.6 ps               +3.0 ps               -3.7 ps               +0.9 ps
TT      -5.8 ps               +2.6 ps               -4.0 ps               +1.3 ps
FF      -5.3 ps               +2.6 ps               -3.4 ps               +1.6 ps
======  ====================  ====================  ====================  ====================

The difference is the view's slack less the flat layout's. The hand-off SDC
drives ``scan_en`` with a ``BUFx4_ASAP7_75t_R`` of zero input slew and loads
it with 4 fF in both sessions. The ``nlf`` figures are those of the
read-back report of its current views.

The net behind the pin
----------------------

In ``nlf_p8`` the pin sits on the north edge at (264.6, 188.9) um, and its net
runs down the east side to four rebuffers and one scan flop:

==================================  ========================  ==================  =========
Load                                Place (um)                R from pin (ohm)    Elmore
==================================  ========================  ==================  =========
``u_regs.l2_bias[344]`` SE          (263.4, 185.5)            128                 0.8 ps
``rebuffer5028/A`` (INVx1)          (264.0, 172.8)            374                 3.6 ps
``rebuffer6364/A`` (INVx1)          (262.8, 156.9)            762                 7.6 ps
``rebuffer5029/A`` (INVx1)          (262.3, 131.8)            1195                9.7 ps
``rebuffer5643/A`` (BUFx2)          (229.4, 138.8)            1518                10.6 ps
==================================  ========================  ==================  =========

The resistances are summed along the SPEF tree, and the Elmore delays count
the wire capacitance alone. The view's pin capacitance is exactly the flat
net's load without the port:

===============================  =================  ====================
Net of ``scan_en``               ``nlf`` (run r28)  ``nlf_p8`` (run r30)
===============================  =================  ====================
Loads                            7                  5
Wire capacitance                 8.70 fF            13.39 fF
Largest resistance to a load     879 ohm            1518 ohm
Largest Elmore delay             4.0 ps             10.6 ps
Pin capacitance of the view      14.17 fF (rise)    16.65 fF (rise)
Load at the port, flat and view  18.17 fF           20.65 fF
===============================  =================  ====================

The capacitance therefore agrees. The view can't carry the 1.2 to 1.5 kohm
between the pin and the far rebuffers.

Setup
-----

The worst setup path of the flat layout rises at ``scan_en`` and runs
through ``rebuffer5029`` and 16 more stages to the SE pin of
``clockgate$_636`` (ICGx2). The view reads its ``core_clk`` setup arc at a
clock slew of 31.3 ps and a data slew of 82.3 ps, which gives 1231.07 ps.

With the driving cell replaced by an ideal ramp on ``scan_en``
(``set_input_transition``), the flat layout and the view agree at every
slew. The table, its index and the derates are therefore right:

==========  ================  ================  ===========
Ramp (ps)   Flat setup (ps)   View setup (ps)   Difference
==========  ================  ================  ===========
0           +4430.28          +4430.30          +0.02
40          +4412.09          +4412.24          +0.15
80          +4394.38          +4394.52          +0.14
100         +4385.78          +4386.69          +0.91
160         +4363.07          +4363.19          +0.12
==========  ================  ================  ===========

The hold figures of the same sweep agree within 0.05 ps. The miss comes from
the driver at the pin, which is timed differently on the two sides. The
rising path at SS, as far as the first rebuffer:

=====================================  =================  ==========================
At ``rebuffer5029/A``                  Flat layout        View (lumped pin, table)
=====================================  =================  ==========================
Driver and wire from the port          46.86 ps           39.18 + 8.42 ps
Slew                                   94.4 ps            82.3 + 25.4 = 107.7 ps
Delay of ``rebuffer5029`` (INVx1)      66.89 ps           70.89 ps
Slack at ``clockgate$_636/SE``         +4364.47 ps        +4357.90 ps
=====================================  =================  ==========================

The arrival at the first rebuffer agrees within 0.7 ps. The slew does not.
The writer characterizes the arc with an ideal ramp at the pin, and for such
a ramp OpenSTA adds the wire's own slew to the ramp at each load. At
``rebuffer5029/A`` this adds exactly 25.4 ps at every ramp tried (0, 40, 61.3,
82.3 and 89.5 ps). Where a cell drives the same RC tree, as in the flat
layout, the slew there is 94.4 ps, only 4.9 ps above the 89.5 ps at the port.
The 13.3 ps of extra slew adds 4.0 ps to the INVx1 and about 1.8 ps further
down, and with the 0.7 ps of arrival this makes the 6.6 ps. The ``nlf`` net
has less than half the Elmore delay, so the same effect there stays at
3.7 ps.

Hold
----

The worst hold path falls at ``scan_en`` straight into the SE pin of
``u_regs.l2_bias[344]``, 3 um and 128 ohm from the pin. In the flat layout the
driver reaches it in 26.94 ps with a slew of 69.2 ps. The view lumps the
whole 19.78 fF at the pin, so the BUFx4 takes 29.55 ps, and the model adds
0.68 ps of wire. The flop therefore sees the edge 3.29 ps later in the view,
which is offset by 0.33 ps of hold time from the slower slew, and the view
reads 3.0 ps high. This is resistive shielding: a load near the driver sees
its edge before the wire behind it is charged, which a lumped pin
capacitance can't show. The view is optimistic here, where its setup arc is
pessimistic.

Fix
---

No fix was made, because none follows in the views or the read-back. A
Liberty pin carries a capacitance and no resistance, and the timer times an
ideal ramp through the net differently from a cell driving it. Both sides of
the miss follow from that:

* Arcs taken from a model with the driving cell on ``scan_en`` would hold the
  BUFx4's delay, which the integrator's own driver then adds a second time.
* Driving ``scan_en`` by an ideal ramp on both sides of the read-back
  passes at SS (within 0.9 ps, above), but it no longer times what an
  integrator times, so it would weaken the check.

The fix belongs in the layout. A buffer placed at the ``scan_en`` pin leaves
only a short stub outside the model, and the long wire is then driven by
a cell inside it. That needs a new ``nlf_p8`` layout and was not tried. The
read-back miss stays listed.

Until then the integrator must take the ``scan_en`` hold of ``nlf_p8`` from
the flat layout, which reads -46.7 ps at SS (-40.9 ps at TT, -38.8 ps at FF),
and not from the view (-43.7, -38.3 and -36.2 ps). The views guide now says
so.

Not checked
-----------

* The step-by-step split of setup and hold was made at SS only. At TT and FF
  only the driver delays at the port were read, and they show the same
  pattern (rising, setup: 32.16 ps flat against 24.78 ps in the view at TT).
* That OpenSTA adds the wire's slew to an ideal ramp was read off the
  figures at five ramps, not off its source.
* A buffer at the pin was not tried, so its effect on the read-back is not
  known.
* Timers other than OpenROAD, and drivers other than the hand-off SDC's
  BUFx4, were not tried. A stronger driver than BUFx4 at the top will shrink
  the driver part of the difference, and a weaker one will grow it.
