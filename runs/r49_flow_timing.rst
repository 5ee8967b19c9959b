r49: flow timing against sign-off
=================================

The flow's final report of the release 1.1 layout of ``nlf`` read +9.1 ps
of setup at SS where sign-off reads +17.8 ps, and its repairs after the
clock tree and after global routing timed on estimates that were more
pessimistic still. Run r49 finds the causes by timing the same paths in
both, and changes the flow so that its repairs and its final report time
as sign-off does (commits 4389857, 460a1d8, dd88c40, 9b56f38, e85b947).

The layouts of this run:

===========  ==============================================  ===================================
Layout       Built by                                        Folder
===========  ==============================================  ===================================
nlf 1.1      ``make final NUM_CORES=2`` at 2487b8b           ``build/flow`` (rebuilt since)
p8 1.1       the same with ``GRADE=p8``, from an export of   ``/var/cache/gap/base_p8``
             2487b8b
nlf fix      ``make final NUM_CORES=2 FLOW_BUILD=...`` at    ``/var/cache/gap/fix_nlf``
             e85b947
p8 fix       the same with ``GRADE=p8``                      ``/var/cache/gap/fix_p8``
===========  ==============================================  ===================================

The p8 1.1 rebuild has the DEF and netlist digests of ``flow/frozen_p8.sha256``,
so it is the layout of run r39. Sign-off's timing was run on nlf 1.1 with
``signoff run signoff/nlf.toml --only slack --out build/signoff/gap-base``
(SIGNOFF PARTIAL, slack passed, ``setup_slack_ns=0.017848
hold_slack_ns=0.008964``). Every later sign-off run of this record waited
on the machine's sign-off lock behind other runs and had not started when
the record was written (see `Open`_). The p8 1.1 figures of sign-off are
therefore those of run r39.

Cause
-----

Both timers were first given the same parasitics. ``make mode_timing`` at
4389857, which times each mode at one corner a session in the flow's timer,
read the SPEF of ``flow/extract.tcl`` for nlf 1.1, which equals sign-off's
``parasitics/SS.spef`` but for its date, and gave sign-off's figures:

====================  =============  ==========  ==================
Mode, corner, check   Flow's timer   Sign-off    Endpoint
====================  =============  ==========  ==================
func SS setup         +17.82 ps      +17.85 ps   ``g_lane[3]...g_mac[6].u_mac.acc[22]/D``
func SS hold          +24.83 ps      +24.79 ps   ``u_ring1.store[0][2][5][1]/SI``
func FF hold          +9.06 ps       +8.96 ps    ``u_csr_port.req_port/D``
shift SS recovery     +3968.87 ps    +3968.87    ``u_core_reset.released/RESETN``
shift FF hold         +9.06 ps       +8.96 ps    ``u_csr_port.req_port/D``
====================  =============  ==========  ==================

The timers agree, so the difference lies in what each was given. Four
causes were found.

*Extraction.* The final report reads the router's own extraction. Against
sign-off's, which OpenROAD's extractor makes with the platform's rules and
via resistance, it carries 10.9% more capacitance over all nets, 24% more
on nets under 0.5 fF, and 1.8% less resistance. On the worst path of nlf
1.1 the nets of the full adders read 0.26 fF against 0.17 fF. No rule
version, coupling reach or context depth of the router's extractor came
within 2% of sign-off's on short nets. The estimates were further off, on
the same final netlist:

==========================================  ========  ========  ==============
Parasitics (nlf 1.1, netlist of 5_1_grt)    C / s.o.  R / s.o.  func SS setup
==========================================  ========  ========  ==============
sign-off's extraction                       1.000     1.000     +17.82 ps
router's extraction (final report)          1.109     0.982     +9.13 ps
global-route estimate, platform values      1.167     1.062     +5.11 ps
global-route estimate, fitted values        -         -         +15.61 ps
placement estimate, platform values         1.176     0.905     -6.62 ps
placement estimate, fitted values           -         -         +7.78 ps
==========================================  ========  ========  ==============

*Joint switching.* The router's timer times the inputs of a gate that share
one net as switching together unless told otherwise, and only the views'
timer set-up told it so (``tools/README.rst``). On p8 1.1 with sign-off's
extraction this read the path into
``g_requant[0].u_requant_lane.acc_q[22]/D`` at +19.94 ps, and +27.87 ps with
it off, against +28.0 ps signed off for this layout in run r39.

*Port references and SRAM margin.* The port delays count from a reference
pin that the SDC picks where it is read. A session that read the SDC before
the parasitics read ``out_ready`` of p8 1.1 at +23.12 ps, at least 4.8 ps
short of the same session with the SDC read after them. The stage SDC that
the final report reads keeps the pins picked on the tree's estimates, whose
effect was not measured apart. It also keeps the 18 ps hold uncertainty that
``flow/cts.tcl`` puts on the SRAM clock pins, which put an SRAM input of p8
1.1 first in the final report's hold (+8.36 ps, about +18 ps under the SDC's
8 ps).

*One merged mode.* The flow times the functional SDC with the shift paths
freed. Its hold between ``scan_lockup_15`` (falling edge of ``core_clk``)
and the ``cfg_clk`` flops falls between edges 2.5 ps apart of the 709 ps
and 5,000 ps clocks, which neither sign-off mode has, and it was the
final report's worst hold of nlf 1.1 (+2.22 ps).

The corner set-up was checked too. Sign-off reads the same fakeram Liberty
(a typical view, derated by 10% in the SDC) and the same derates as the
flow, and one SPEF for SS, TT and FF, so ``read_spef -corner`` adds nothing
but keeps each corner's annotation explicit. Loading both corners in one
session did not move the func SS setup of either 1.1 layout (probe on the
flow's SPEF, 9.13 ps and 18.11 ps both ways).

Fix
---

``flow/extract.tcl`` extracts the final DEF with OpenROAD as sign-off does,
and the final report reads that SPEF for each corner
(``POST_FINAL_REPORT_TCL = flow/final_timing.tcl``), sources the functional
SDC and the shift settings again, drops the SRAM pins' hold margin and
makes ``report_metrics`` again. On nlf 1.1 the SPEF equalled sign-off's
``SS.spef`` byte for byte but for its date. ``flow/layer_rc.tcl`` scales the
platform's layer values by 1/1.164 in capacitance and 1/1.062 in
resistance, and the signal wire values by 1/1.176 and 1/0.905. It is sourced
before the tree's repair (``flow/cts_setup.tcl``) and before global routing
(``PRE_GLOBAL_ROUTE_TCL``), so the placement's estimates are unchanged.
The timer set-up in ``tools/`` turns joint switching off in every stage.
``make mode_timing`` reports each mode at one corner a session. Every
timing exception is as it was.

Results
-------

Worst slack in ps, flow against sign-off, with the endpoint. The flow's
figures are those of ``make mode_timing`` (one corner a session). Before
the fix they were read at 4389857 with ``TIMING_SPEF`` set to the router's
``6_final.spef``, the SDC read before it and joint switching on, as the
flow then timed. After it they are read at e85b947 on the final report's
extraction. TT is not a corner of the flow.

=====================  ====================  ====================  ====================
Check                  nlf 1.1 flow          nlf 1.1 sign-off      nlf fix flow
=====================  ====================  ====================  ====================
func SS setup          +9.13 (acc[22])       +17.85 (acc[22])      +13.15 (result_q[4])
func FF hold           +9.21 (partial_q SI)  +8.96 (req_port)      +8.54 (product_sum_q SI)
shift SS recovery      +3968.47              +3968.87              +3872.58
shift FF hold          +7.89 (rdata_held)    +8.96 (req_port)      +8.54 (product_sum_q SI)
final report setup     +9.13                 -                     +13.15
final report hold      +2.22 (lockup)        -                     +8.54
=====================  ====================  ====================  ====================

=====================  ====================  ====================  ====================
Check                  p8 1.1 flow           p8 1.1 sign-off       p8 fix flow
=====================  ====================  ====================  ====================
func SS setup          +18.11 (requant[0])   +28.0 (r39)           +30.31 (g_lane[4] acc[22])
func FF hold           +8.88 (core_wdata)    +9.0 (r39)            +9.22 (u_ring2 SI)
shift FF hold          +8.88 (core_wdata)    -                     +9.22 (u_ring2 SI)
final report setup     +25.79                -                     +30.31
final report hold      +8.36 (SRAM input)    -                     +9.22
=====================  ====================  ====================  ====================

On p8 1.1 the fixed final report, made again on that layout, reads +27.87 ps
of setup and +9.01 ps of hold, against run r39's +28.0 ps and +9.0 ps.

The repairs now see what sign-off sees, so they no longer keep the margin
that the estimates hid. On nlf fix the tree's repair ended at +12.0 ps
(-53.3 ps on nlf 1.1) and the global route's at +10.4 ps (+9.4 ps), with
the final extraction at +13.15 ps (+17.85 ps signed off on nlf 1.1).
On p8 fix the two repairs ended at +12.5 ps and +23.9 ps, and the final
extraction reads +30.31 ps. ``make hold_buffers`` counts 4,031 hold buffers
on nlf fix against 3,858 on nlf 1.1, and 5,898 on p8 fix against 6,125 on
p8 1.1. These counts were not separated from the spread between
layouts. The hold margin of the repairs (``HOLD_SLACK_MARGIN = 10`` and
18 ps at the SRAM pins) is unchanged.

Open
----

* No sign-off ran on a fixed layout. ``build/signoff/gap-fix2`` (nlf fix)
  and ``build/signoff/gap-fix2-p8`` (p8 fix) were queued on the sign-off
  lock and had not started. The runs on p8 1.1 and on the layout of 460a1d8
  were taken out of the queue: the first layout was signed off in run
  r39, and the second was superseded. The agreement after the fix rests on
  the extraction being sign-off's byte for byte on nlf 1.1 and on the
  flow's timer reproducing sign-off on it within 0.1 ps, not on a sign-off
  of a fixed layout.
* With ``SETUP_SLACK_MARGIN = 0`` and agreeing estimates the repairs stop
  nearer zero: nlf fix ends at +13.15 ps against +17.85 ps. A setup margin
  for the repairs is a choice left to the next release.
* The global-route estimate still reads 2.7 ps under the final extraction
  on nlf fix, and the placement estimate 10 ps under sign-off's on nlf 1.1.
  Every layer is scaled alike, and clock nets, whose global-route estimate
  is 26% over sign-off's capacitance against 16% for signal nets, were not
  fitted apart.
* The flow's repairs still time one merged mode, with the lockup latch's
  hold at edges 2.5 ps apart. ``make mode_timing`` times the modes apart.
* ``make eco``, and with it ``make signoff``, stops on the new layouts,
  whose digests differ from release 1.1's, as it should. A release built on
  this flow needs its own start for the ECO.
