r11: CI steps on planted bad inputs
===================================

``tests/ci.sh`` now runs the function lane (model tests, vectors, sign-off
function checks, lane range) beside the flow lane. In the flow lane the
floorplan check and the early sign-off read the placed DEF while detailed
routing runs, and the router report, the layout sign-off and equivalence
follow the final views. Each failure class that CI must catch was planted,
one at a time, in a copy of the project by ``tests/cases/ci_bad/plant.py``,
and the step that must catch it was run on that copy alone.

Every copy links the reference build of main from 22 December (routed with
0 DRC, finished 09:42 UTC) and changes one file. The reference build holds no
placed DEF, so one was written from its ``3_place.odb`` with the layout tool's
``write_def.tcl`` before the floorplan and early cases. The sign-off's own
OpenROAD cannot read that ``3_place.odb`` (``incompatible database schema
revision 0.139 > 0.129``), so the early step must be given the DEF, as
``tests/ci.sh`` does. The two early runs that were first pointed at the
ODB failed on that error and were not counted.

Outcomes
--------

======================  ===============================  =========  =============================================  ======  =====
Case                    Class                            Step       Check                                          Result  Time
======================  ===============================  =========  =============================================  ======  =====
reference               none                             early      lock, placement, sdc, constrained, exceptions  PASS    194 s
unconstrained_endpoint  unconstrained endpoint           early      constrained                                    FAIL    196 s
unmatched_name          constraint that matches nothing  early      sdc, exceptions                                FAIL    173 s
reference               none                             floorplan  check_floorplan                                pass    8 s
macro_overlap_placed    illegal macro                    floorplan  check_floorplan                                fail    8 s
supply_open_placed      unconnected supply               floorplan  check_floorplan                                fail    9 s
reference               none                             layout     macros, grid, routing, slack                   PASS    319 s
macro_overlap           illegal macro                    layout     macros                                         FAIL    95 s
supply_open             unconnected supply               layout     grid                                           FAIL    74 s
unrouted_net            unrouted net                     layout     routing                                        FAIL    343 s
routing_short           router DRC violation             layout     routing                                        FAIL    416 s
reference               none                             route_drc  router report                                  pass    0 s
route_report            router DRC violation             route_drc  router report                                  fail    0 s
tight_clock             negative slack not pending       layout     slack                                          FAIL    262 s
======================  ===============================  =========  =============================================  ======  =====

Lines from the failing runs:

.. code-block:: text

   unconstrained_endpoint
   FAIL  constrained  18 of 19 items passed, 195 s
           fail output_delay/func: 1 outputs have no set_output_delay: csr_ack

   unmatched_name
   FAIL  exceptions   2 of 3 items passed, 171 s
           fail paths: 1 of 14 exceptions match no path in any mode: set_false_path at constraints/nlf_func.sdc:78
   FAIL  sdc          20 of 21 items passed, 172 s
           fail read/func: constraints/nlf_func.sdc:78: port 'cfg_reset_n' not found

   macro_overlap_placed
   check_floorplan: FAIL u_loader.u_row_store.g_macro\[1\].u_sram.u_macro overlaps u_loader.u_row_store.g_macro\[0\].u_sram.u_macro
   check_floorplan: 554 failures

   supply_open_placed
   check_floorplan: FAIL u_loader.u_row_store.g_macro\[1\].u_sram.u_macro/VDD is not on a POWER net
   check_floorplan: 2 failures

   macro_overlap
   FAIL  macros       10 of 11 items passed, 93 s
           fail overlap: 1095 overlaps: u_loader.u_row_store.g_macro[0].u_sram.u_macro and u_loader.u_row_store.g_macro[1].u_sram.u_macro at (20.52, 129.6), ...

   supply_open
   FAIL  grid         6 of 7 items passed, 73 s
           fail pins: 1 supply pins are on no net of their kind (global_connect ties cells that were added late): u_loader.u_row_store.g_macro[1].u_sram.u_macro/VDD

   unrouted_net
   FAIL  routing      5 of 6 items passed, 342 s
           fail opens: 1 of 98053 signal nets open: _000001_ (rebuffer8198/A on M1 at 202.365 127.845 um does not reach rebuffer8154/A)

   routing_short (an M2 wire of net _000003_ copied into net _000001_)
   FAIL  routing      4 of 7 items passed, 415 s
           fail rules/Short/M2: 1 in build/signoff/plant_routing_short/routing/violations.txt: _000001_ and _000003_ at 185.364 126.675 um
           fail shorts: 1 shorts: _000001_ to _000003_ on M2 at 185.364 126.675 um

   route_report
   route_drc: build/flow/reports/asap7/nlf/base/5_route_drc.rpt holds 1 violations:
   violation type: Short

   tight_clock (core_clk period 660 ps instead of 709 ps)
   FAIL  slack        40 of 42 items passed, 261 s
           fail output_setup/func/SS: -0.020272 ns (at least 0), u_csr_port.core_wdata[20]$_DFF_P_/QN to scan_out[15]; ...
           fail setup/func/SS: -0.022914 ns (at least 0), u_core.u_ring1.head$_SDFFE_PP0P_/QN to u_core.u_sequencer.next_count[0]$_SDFFE_PP0P_/D; 67 of 55668 endpoints miss, ...

Every sign-off case ended ``SIGNOFF FAIL`` with exit status 1, which fails
its CI step. The sign-off cases were run as ``signoff run --only CHECK`` on
each copy, not as the whole ``layout`` step, to keep them short. The floorplan
and router report cases ran through ``tests/ci.sh --plant CASE``, which passed
because the step failed.

Not checked
-----------

The routing check found the planted short in the layout by its own rule
check, so a router DRC violation fails both the ``layout`` and the
``route_drc`` steps. ``tests/ci.sh`` was not run end to end, so the wall
time below is an estimate. The function step with coverage and mutants was not
timed on its own.

Wall time
---------

The flow lane needs about 5 to 8 minutes for synthesis to the final views at 8
threads, then the layout sign-off beside equivalence. The layout step's four
checks took 319 s together on the reference build. The early sign-off (194 s) runs during detailed
routing and adds nothing. The flow lane should end within about 20 minutes.
The function lane is expected to set the total, because the mutant check
dominates the serial run of 45 minutes, so the whole CI is expected to take
about 30 minutes.
