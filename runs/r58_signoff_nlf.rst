r58: layouts with the lockup latch beside its flop, and the whole sign-off of nlf
=================================================================================

Both grades were laid out again from the clock tree on, with each lockup
latch placed beside the flop that it follows after the re-stitch and with
the Vt recovery's halving of unexplained misses (``make final NUM_CORES=7``
and ``make final GRADE=p8 NUM_CORES=7``). Trial builds of both flow changes
in folders of their own gave the same DEF, GDS and netlist
(``flow/layout_digest.py --against``: the layouts are equal). The Liberty
views of both grades were written from these layouts and committed (commits
e2b16a1 and 7d93710); both abstracts equal release 1.2's byte for byte.

``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 8"`` then wrote the
views again, signed off ``nlf`` and ran the project checks::

   PASS  clocks       16 of 16 items passed
           slew/func/TT: 31.815 ps (at most 60), u_regs.l1_bias[542]$_SDFFE_PP0P_/CLK; 0 of 25937 pins over
   PASS  ir           drop/VDD 1.8331 % (at most 3), drop/VSS 1.6833 %
   PASS  mutants      all 86.667 % (at least 85), control 90 % (at least 70)
   PASS  goals        8 of 8 items passed
           setup_slack_func_SS_ns 0.016033 (at least 0.01), hold_slack_func_FF_ns 0.009523 (at least 0),
           power_mw 65.888 (at most 66.266)
   SIGNOFF PASS nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ===============  ===============
Figure                             ``nlf`` 1.2      ``nlf`` r58
=================================  ===============  ===============
Placed cells (spares)              88,784 (0)       88,072 (540)
Hold buffers                       3,858            1,478
Setup SS / TT / FF, func           +13.9 ps         +16.0 / +115.2 / +166.3 ps
Hold SS / TT / FF, both modes      +9.0 ps at FF    +27.3 / +17.5 / +9.5 ps
Flow's final report, setup SS      -                +15.6 ps
SLVT / RVT, final                  2.87 / 89.98%    0.77 / 89.10%
Cell leakage TT / SS               86.5 / 715.0 uW  48.9 / 498.6 uW
Power at TT                        66.27 mW         65.89 mW
Static drop, VDD / VSS             1.59 / 1.65%     1.83 / 1.68%
Wire length                        676,275 um       703,630 um
Utilization                        -                65.0%
Coverage, lines / branches         99.7 / 99.5%     99.7 / 99.5%
=================================  ===============  ===============

The drop at VDD is higher than release 1.2's, at a ``core_clk`` leaf buffer
at (201.7 um, 102.9 um), and within the specification's 3%. It was not
looked into further. The mutant check lists survivors 8, 14, 17 and 25 of
all mutants and 95 and 112 of control; survivor 8 (``valid_seen`` stuck at
0 in the loader's sleep) is killed by ``make idle_run``, the others are
those of earlier runs.

Every project check passed and make ended with exit 0: lef_compare,
views_rename_check (10 of 10), views_sdc_compare (0 port differences in 446
ports, both modes, each corner), views_readback (the views within 0.7 ps of
the flat layout), port_gate_check, port_buffer_check, spare_report (20.93
um), scan_shift (17 passed), reset_check (9 and 9 passed) and equiv, with
vt_mix, leakage and idle_ratio (10.30%).
