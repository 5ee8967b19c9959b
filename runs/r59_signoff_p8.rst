r59: whole sign-off of nlf_p8
=============================

``make signoff GRADE=p8 NUM_CORES=4 SIGNOFF_ARGS="--record -j 8"`` on the
``nlf_p8`` layout of run r58 (commit 21056a0, the same layout files as the
views' commit 7d93710), after the ``nlf`` run r58 had ended::

   PASS  clocks       port_skew/func/SS/core_clk 8.5 ps (at most 35.45), clock slew 26.8 ps
   PASS  ir           drop/VDD 1.476 % (at most 3), drop/VSS 1.935 %
   PASS  mutants      all 86.667 % (at least 85), control 85 % (at least 70)
   PASS  goals        setup_slack_func_SS_ns 0.015961 (at least 0.01), hold_slack_func_FF_ns 0.0098,
                      power_mw 82.813 (at most 82.866)
   SIGNOFF PASS nlf_p8: 29 passed; not applicable: frozen, antenna, levels, faults, record

=================================  ==================  ==========================
Figure                             ``nlf_p8`` 1.2      ``nlf_p8`` r59
=================================  ==================  ==========================
Placed cells (spares)              120,841 (0)         118,044 (700)
Hold buffers                       6,125               1,445
Setup SS / TT / FF, func           +12.6 ps            +16.0 / +107.9 / +159.0 ps
Hold SS / TT / FF, both modes      +8.7 ps at FF       +25.7 / +16.0 / +9.8 ps
Flow's final report, setup SS      -                   +16.0 ps
SLVT / RVT, final                  3.21 / 89.75%       1.44 / 87.20%
Cell leakage TT / SS               135.8 / 1080.2 uW   81.0 / 767.9 uW
Power at TT                        82.87 mW            82.81 mW
Static drop, VDD / VSS             2.04 / 2.35%        1.48 / 1.94%
Idle / full load, cell power       7.32%               6.79%
Wire length                        952,849 um          956,651 um
Utilization                        -                   65.1%
Coverage, lines / branches         99.3 / 99.1%        99.3 / 99.1%
=================================  ==================  ==========================

The drop peaks at ``core_clk`` leaf buffers near the east edge,
(267.4 um, 82.4 um) on VDD and (273.8 um, 16.2 um) on VSS, inside the east
strap pair (``doc/nlf_p8_drop.png``, ``make drop_picture GRADE=p8``). The
power goal, release 1.2's figure, is met by 0.053 mW. The mutant check
lists survivors 7, 17, 18 and 25 of all mutants and 90, 94 and 95 of
control; survivor 7 (``valid_seen`` stuck at 0 in the loader's sleep) is
killed by ``make idle_run``.

Every project check passed and make ended with exit 0: lef_compare,
views_rename_check (10 of 10), views_sdc_compare, views_readback (the views
within 0.9 ps of the flat layout; ``scan_en`` hold at the pin in the shift
mode +34.7 ps at SS and +4.5 ps at FF), port_gate_check, port_buffer_check
(232 data inputs buffered beside their pins), spare_report (28.16 um),
scan_shift (17 and 17 passed), reset_check (9 and 9 passed) and equiv, with
vt_mix, leakage and idle_ratio (6.79%).
