r34: read-back of the views with scan_en held and the bounds judged
===================================================================

The layout is the final build of run r28, read as it stands. Only view
targets were run on it: ``make views_abstract views_timing views_sdc
views_copies NUM_CORES=4``, then ``make views_readback NUM_CORES=4`` (6 min)
and ``make views_sdc_compare NUM_CORES=4``. The read-back of run r28 failed on
``out_ready``'s hold at SS, read the shift view with ``scan_en`` free, and read
back no crossing bound.

out_ready
---------

The view's hold arc of ``out_ready`` was 5.0 ps too high at every index. With
the port driven by an ideal source at a set slew, the flat layout and the view
were timed side by side. The difference did not depend on the slew, and the
router's timer gave the flat layout the view's figures exactly::

   clock slew 5, data slew 5:   flat (OpenROAD) -199.841  view -204.810  flat (router's timer) -204.811

Its hold path runs through ``_117480_`` (``OA332x1``), whose early delay from
B1 was 17.5 ps in OpenROAD and 12.7 ps in the router's timer. ``report_dcalc``
of the latter shows why::

   Inputs that switch together: delay -5.116, slew -1.161

The router's timer, which writes the views, times the inputs of a gate that
carry one signal as switching together, and that hastens early edges. OpenSTA,
which sign-off runs, times them one by one. The views are now written under a
timer setting in ``tools/`` that turns this off. With it the router's timer
read the same hold slack as OpenROAD within 0.05 ps, and ``out_ready`` reads
back within 0.3 ps at every corner.

scan_en held in the shift mode
------------------------------

Every read-back session now reads the kit's Liberty with the clock gates
open. OpenSTA passes no rising edge through an ICG whose SE is held at 1: the
condition of the gate's falling-only arc is then true, which disables the
unconditional arc that carries the rise. ``flow/views_liberty.tcl`` drops that
condition from a copy of each library that holds clock gates, as sign-off
does, and stops if the count of conditions differs from the count of gates.
Under the project shift SDC with the kit's Liberty, most ports of the flat
layout were untimed (``in_data[3]``, ``out_ready``, ``scan_in[0]``,
``scan_out[3]`` and ``csr_rdata[0]`` among them), and the shift read-back of
run r28 had compared them as untimed on both sides.

The 10 ps between the two references of run r18 came from the reference
registers of the port delays. The hand-off SDCs are resolved in an OpenROAD
session, and with the gates closed in the shift mode ``at_mean_arrival`` took
its reference among the ungated registers alone. Sign-off, whose Liberty has
the gates open, takes the same registers as in the functional mode:

===========  ========================================  =============  =============
Shift SDC    ``core_clk`` reference register           Early, SS      Late, SS
===========  ========================================  =============  =============
run r28      ``u_core.g_lane[0].slot_pick[2]``         264.80 ps      305.18 ps
run r34      ``u_core.u_ring1.store[1][2][0][12]``     261.26 ps      313.51 ps
===========  ========================================  =============  =============

The ``-max`` delays of the shift SDCs of run r28 were therefore 8.3 ps off
sign-off's, and the ``-min`` delays 3.5 ps. ``flow/views_sdc.tcl`` and
``flow/views_sdc_compare.tcl`` now read the Liberty with the gates open too.
The functional SDCs are unchanged, byte for byte, and the shift SDCs changed
in their reference registers alone. ``make views_sdc_compare`` passed in both
modes at every corner, largest difference 0.0005 ps. In the shift mode at SS
only the hold checks of the two resets, which are false paths, stay untimed,
where the compare of run r28 left 388 port checks untimed under both SDCs.

The shift view is now written with ``scan_en`` held, and the ``scan_en`` pin
alone is taken from a second model with ``scan_en`` free. The integrator
gains a view whose arcs are those of the mode that its SDC describes. The
view of run r28, written with ``scan_en`` free, read back against the held
flat layout with the same figures apart from ``out_ready``, so the held view
changes little at this layout, and the enable keeps its arcs. Nothing is lost
against run r28.

Crossing bounds
---------------

The read-back now takes every port of a ``set_max_delay
-ignore_clock_latency`` line of the hand-off SDC (the resets in both modes,
``scan_out[15]`` in the functional mode), and checks in each session, on the
wrapper ``nlf_top`` for the view, that the port's worst setup path is timed by
that bound and that the view agrees with the flat layout within 5 ps.

On the views of run r28, ``scan_out[15]`` read 311.0 ps low in the view at SS,
the ``cfg_clk`` latency inside the block, which its clock-to-output arc held
while the bound ignores it. Its arc is now taken from a model with ideal
clocks, as the reset arcs were. Those ideal clocks had no slew, which made
the reset's recovery time and ``scan_out[15]``'s clock-to-output delay
differ from the flat layout. Timed flat at SS with the clocks made ideal, the
ports read the view's figures (``core_rst_n`` +247.23 ps against +252.07 ps
propagated, ``cfg_rst_n`` +1973.17 against +1977.49, ``scan_out[15]``
+217.40 against +213.14). The recovery time of ``u_core_reset.released`` was
11.36 ps at no clock slew and 16.20 ps at the 23.6 ps of the tree.
``flow/views_timing.tcl`` now writes one ideal model for each bounded port,
with the ideal clock given the propagated slew at that port's register (23.6,
12.7 and 10.6 ps at SS), and the bounded ports read back within 0.1 ps.

Read-back
---------

``make views_readback NUM_CORES=4`` ended in ``PASS views agree with the flat
layout``. Excerpt::

   Port slack (ps) in the shift mode, flat layout under the project SDC against the views, model derate sdc
   SS     input  hold     +36.7    +37.0   +0.3  +0.3 at in_last
   SS     output setup  +5664.1  +5663.7   -0.3  -0.7 at scan_out[10]
   func          view    SS     core_rst_n     bound   bound      +252.1    +252.1   -0.0
   func          view    SS     scan_out[15]   bound   bound      +213.1    +213.0   -0.1
   shift         view    SS     cfg_rst_n      bound   bound     +3977.5   +3977.5   -0.0

Largest difference of the views against the flat layout, in ps:

======  =============================  =============================  ==================  ==================
Corner  Functional, r28 / r34          Shift, r28 / r34               Bounds, r28 / r34   ``scan_en`` free
======  =============================  =============================  ==================  ==================
SS      -5.1 / -0.7                    -5.1 / -0.7                    -4.9 / -0.1         -3.7 / -3.7
TT      -1.2 / -0.5                    -1.2 / -0.5                    -2.7 / -0.1         -4.0 / -4.0
FF      -0.5 / -0.5                    -0.5 / -0.5                    -2.2 / -0.1         -3.4 / -3.4
======  =============================  =============================  ==================  ==================

The r28 figures are taken from its report and slack lists, ``scan_en`` aside.
Its shift column compared the view with ``scan_en`` free against the flat
layout under the hand-off SDC, and its bounds column holds the resets alone,
since ``scan_out[15]`` was left out. The
hand-off SDCs agree with the flat layout under the project SDC within
0.05 ps in both modes.

Checks seen to fail
-------------------

Each was run at SS alone, with ``flow/views_readback.py`` on a copy of the
views folder.

==========================================  ==================================================================
Bad input                                   Result
==========================================  ==================================================================
The committed views of run r28              ``FAIL func view SS input hold: out_ready differs by -5.1 ps``,
                                            the same in the shift mode, and ``FAIL func view SS
                                            scan_out[15]: bound differs by -311.0 ps``
``out_ready``'s hold arc 10 ps higher       ``FAIL func view SS input hold: out_ready differs by -10.1 ps``
No bound on ``core_rst_n`` in the SDC       ``FAIL func handoff SS setup core_rst_n: timed in one run only``,
                                            and the same for the view, where the reset is then untimed
Another condition on the gates' fall arc    ``views_liberty: ... has 10 clock gates and 0 open-gate
                                            conditions on falling arcs``, and the session stopped
==========================================  ==================================================================

The arc was changed in a copy of the new ``nlf_SS.lib``, the bound taken out
of a copy of the functional hand-off SDC at SS, and the condition changed in
a copy of the kit's RVT SEQ library, read by the Liberty reader of the
read-back alone. The message of the third names the view where it means the
hand-off run, since the comparison prints the second side as the view.

Not checked
-----------

* The views written here are not committed (``views/*.lib`` are still those
  of run r28), so ``signoff run signoff/nlf.toml --only rebuilt`` was not run
  and will fail until they are copied. The abstract and the functional
  hand-off SDCs are unchanged.
* The stops of ``flow/views_timing.tcl`` (a port with paths both under a
  bound and outside it, a bound that meets no register, no bounded port) were
  not provoked.
* Two runs of the new views for equal files, and the views in any timer other
  than OpenROAD.
* ``scan_en``'s own hold reads -41.8 ps at SS in the flat layout with
  ``scan_en`` free. Neither mode of sign-off judges it, and the view carries
  it to the integrator.
