r52: east strap pair of nlf_p8, port buffers in the placement, LEF check
=======================================================================

This run adds three changes for release 1.3 and measures what could be
measured before the sign-off lock was free. The speed grade's grid gets one
M5 strap pair at the core's east edge. The placement buffers every data
input beside its pin, ``scan_en`` included. A LEF check compares a new
abstract with the released one. Both grades were built with ``make final
NUM_CORES=2`` from synthesis on, and only the drop of the speed grade with
the strap pair alone was signed off.

East strap pair
---------------

Run r36 traced the speed grade's worst drop to the last 10 um of the cell
rows, east of the last M5 pair at 271.38 um, where each rail was fed from
its west end alone. ``flow/pdn_p8.tcl`` now adds one pair 1.0 um inside the
core's east edge, which the grid log gives as::

   pdn_p8: M5 pair at 280.34 um, at the core's east edge

The special nets of the final DEF hold the two straps at x = 280.340 um
(VSS) and 280.532 um (VDD), over the core's height. The router reported 0
violations. The outline and the pins did not move.

The layout with the strap pair alone (build ``build/p8/flow``, commit
1212a37) was signed off with ``flock /tmp/signoff.lock signoff run
signoff/nlf_p8.toml --only ir --out build/signoff/strap-ir``::

   PASS  ir           2 of 2 items passed, 2186 s
   drop/VDD  1.9141 % (at most 3), 13.4 mV at clkbuf_leaf_0_core_clk (181.278, 118.53)
   drop/VSS  1.9483 % (at most 3), 13.6 mV at clkbuf_leaf_2_core_clk (188.784, 115.02)

The peaks left the east edge. East of 271.3 um the largest drop read from
the run's voltage files is 8.20 mV (1.17%) on VDD and 9.74 mV (1.39%) on
VSS, where run r30 read 16.7 mV on VSS at (280.26, 45.9). Both rails now
peak at core_clk leaf buffers in the MAC lanes, in the middle of the block.

==========================  ==================  ==================  ==================
``nlf_p8`` static drop      Release 1.1 (r39)   Release 1.2 (r47)   Strap pair (r52)
==========================  ==================  ==================  ==================
VDD                         2.07%               2.04%               1.91%
VSS                         2.38%               2.35%               1.95%
Peak                        east row ends       east row ends       MAC lanes
==========================  ==================  ==================  ==================

``doc/nlf_p8_drop.png`` is the map of this run (``make drop_picture GRADE=p8
DROP_RUN=build/signoff/strap-ir FINAL_DEF=build/p8/flow/nlf_final.def``).
It draws the largest drop in each 1 um bin, VDD on the left and VSS on the
right, from dark blue at no drop to red at 2% of the supply (14 mV), with
the macros dark grey.

Port buffers in the placement
-----------------------------

The placement's port buffering runs before global placement and passes over
inputs held by case analysis, so ``scan_en`` reached release 1.2 without a
port buffer (``make port_buffer_probe``). ``flow/port_buffers.tcl`` now runs
before the placement's design repair (``PRE_RESIZE_TCL``), after the scan
stitch has built the enable tree. Every data input whose net has more than
one load, or one load that is no buffer or inverter, gets a
``BUFx4f_ASAP7_75t_L`` inside the core level with its pin. The clock inputs
are left out, because the clock tree's root buffer is their load. The resets
``core_rst_n`` and ``cfg_rst_n`` are treated as data inputs: the placement
had already buffered them, so the step passes over them. In both grades the
step buffered ``scan_en`` alone::

   port_buffers: scan_en had 3 loads, now port_buffer_scan_en12512 (BUFx4f_ASAP7_75t_L) drives them
   port_buffers: scan_en had 5 loads, now port_buffer_scan_en16706 (BUFx4f_ASAP7_75t_L) drives them

The later repairs resized the buffers to ``BUFx2_ASAP7_75t_R`` (``nlf``) and
``BUFx4_ASAP7_75t_R`` (``nlf_p8``), 1.7 um and 1.3 um from the pin.

``make port_buffer_check`` (``flow/check_port_buffers.py``) reads the final
DEF and fails for any input but the clocks that does not drive exactly one
buffer or inverter within ``PORT_BUFFER_DISTANCE`` (40 um) of its pin. The
buffers and inverters are taken from the functions in the Liberty files. On
the release 1.1 layouts rebuilt today it fails::

   check_port_buffers: FAIL scan_en drives 7 pins                              (nlf)
   check_port_buffers: FAIL scan_en drives 5 pins                              (nlf_p8)

On the new layouts it passes in both grades::

   check_port_buffers: 232 data inputs buffered beside their pins, 0 not, 2 clock inputs left out
   check_port_buffers: PASS

The 40 um limit is loose. The timing-driven placement moves the placer's own
port buffers, and the farthest reads 34.5 um (``in_valid``, ``nlf``) and
27.3 um (``csr_wdata[29]``, ``nlf_p8``).

LEF interface check
-------------------

``make lef_compare`` (``flow/lef_compare.py``) compares a new abstract with
the released one in ``views/``: macro name, SIZE, CLASS, FOREIGN, the pins in
their order, and each pin's direction, use and every shape by layer and
rectangle. Only the obstructions may differ, and it names the layers whose
obstructions changed. The abstracts of both new layouts (``make
views_abstract``) pass::

   lef_compare: released views/nlf_p8.lef: macro nlf_p8, SIZE 282.42 BY 189, 448 pins, 548 pin shapes
   lef_compare: obstructions on 15 layers, changed on 0
   lef_compare: PASS, size, pins, pin order and pin shapes as released

Both are byte for byte equal to the released files, since the obstructions
cover each layer whole and the supply pins are the M8 and M9 straps. The
generator ``tests/cases/lef_compare/make_cases.py`` writes three abstracts
from the released ``nlf_p8`` one, and ``tests/lef_compare/run_bad_inputs.py``
(in CI's bad-input step) runs the check on them::

   lef_compare: FAIL pin csr_req shapes differ (1 released, 1 new): released M5 247.248 188.916 247.272 189; new M5 247.68 188.916 247.704 189
   lef_compare cases: pin moved: exit 1, fails as it must
   lef_compare cases: pin order: exit 1, fails as it must
   lef_compare cases: size changed: exit 1, fails as it must
   lef_compare cases: file cut short: exit 1, fails as it must
   lef_compare cases: missing file: exit 1, fails as it must
   lef_compare cases: PASS

The obstruction case passes and reports ``changed on 1: M9``.

Not checked
-----------

* The drop of the final layouts, with the strap pair and the port buffers,
  was not signed off in either grade, nor were the grid and routing checks
  of the speed grade's new straps. These runs were queued behind the
  machine's sign-off lock and withdrawn when they could not finish in time.
  ``nlf``'s grid is unchanged, but its placement moved with the port buffer,
  and the speed grade's drop peaks now sit at clock tree leaves that a new
  placement can move, so the 1.91% and 1.95% above hold for the strap-only
  layout alone.
* No timing sign-off was run. The flow's own report gives a worst setup
  slack of +19.57 ps (``nlf``) and +24.73 ps (``nlf_p8``) on the final
  databases.
* A later repair can add a load to a port net after the port buffer step.
  The strap-only layout of the speed grade, built before the step existed,
  ended with ``out_ready`` driving its remapped port buffer and a rebuffer,
  which the check reports as ``FAIL out_ready drives 2 pins``. The final
  layouts do not show it, but nothing in the flow keeps the port nets from
  such repairs.
* The new layouts are not taken through the ECO, whose start check expects
  the release 1.1 digests. The views other than the abstract were not
  written, and the model test of the committed cases was not run, because
  pytest is not installed.
