Runs
====

One row per run that decided something. Timing is setup at the slow corner
(SS, 0.63 V, 100 C) with 5% OCV and 21 ps uncertainty; before the clock tree
the clocks are ideal. Area is the core outline. A dash means the stage did
not produce the figure.

=====  ========  ===========  =========  ========  ====  ========  ===  ==================  ======================================
Run    Commit    Stage        WNS (ps)   TNS (ps)  Hold  Overflow  DRC  Core (um)           Record
=====  ========  ===========  =========  ========  ====  ========  ===  ==================  ======================================
r01    c2fc73f   placement    -152.0     -5,048    -     -         -    276.21 x 184.14     ``r01_first_placement.rst`` (P = 8)
r02    51f9f7e   placement    -42.5      -361      -     -         -    254.34 x 169.56     ``r02_lane_count.rst`` (P = 5)
r03    7ebfa76   placement    -7.8       -30       -     -         -    256.77 x 171.18     ``r03_rtl_timing.rst``
r04    3e10d21   final        +18.6      0         +7.8  222       0    -                   ``r04_first_route.rst`` (b5)
r06    d932ecb   sign-off     +22.9      0         +8.8  -         0    256.77 x 171.18     ``r06_signoff.rst`` (SIGNOFF PASS)
r07    4eacccb   final        +9.1       0         +7.5  0         0    256.77 x 171.18     ``r07_floorplan.rst`` (fp1)
r08    913ee89   final        +25.0      0         +8.6  0         0    256.77 x 171.18     ``r08_clock_tree.rst``
r09    913ee89   equivalence  -          -         -     -         -    -                   ``r09_equivalence.rst``
r10    48359d6   views        -          -         -     -         -    -                   ``r10_views.rst`` (read-back PASS)
r11    f7e0093   CI           -          -         -     -         -    -                   ``r11_ci.rst``
r12    2ced967   sign-off     +25.0      0         +8.6  1         0    256.77 x 171.18     ``r12_signoff.rst`` (SIGNOFF PASS)
r13    02ea442   final        +19.9      0         +8.7  0         0    256.77 x 171.18     ``r13_groute.rst`` (band 25.92 um)
r05b   fd54a21   function     -          -         -     -         -    -                   ``r05_mutants.rst`` (mutants_func)
r14    48359d6   reports      -          -         -     -         -    256.77 x 171.18     ``r14_integration.rst`` (r12 layout)
r15    a48681c   sign-off     +19.9      0         +8.7  0         0    256.77 x 171.18     ``r15_signoff.rst`` (SIGNOFF PASS)
r16    ca1f0b8   release      +19.9      0         +8.7  0         0    256.77 x 171.18     ``r16_release.rst`` (SIGNOFF PASS)
r17    c6fa9d5   views        -          -         -     -         -    -                   ``r17_handoff_sdc.rst`` (compare PASS)
r18    ca1f0b8   views        -          -         -     -         -    -                   ``r18_shift_views.rst`` (read-back PASS)
r19    8346166   bench        -          -         -     -         -    -                   ``r19_schedule_p8.rst`` (P = 8)
r20    8346166   placement    -62.6      -345      -     -         -    280.26 x 186.84     ``r20_outline_p8.rst`` (P = 8)
r21    1dca452   synthesis    -          -         -     -         -    -                   ``r21_rtl_timing_p8.rst`` (P = 8 estimate)
r22    e15498e   placement    -53.9      -290      -     0         -    280.26 x 186.84     ``r22_floorplan_p8.rst`` (P = 8, placed)
r23    092bd33   checks       -          -         -     -         -    -                   ``r23_checks_p8.rst`` (P = 8)
r24    4f45484   sign-off     +19.9      0         +8.7  0         0    256.77 x 171.18     ``r24_signoff.rst`` (SIGNOFF PASS)
r25    500b0bf   release      +19.9      0         +8.7  0         0    256.77 x 171.18     ``r25_release.rst`` (SIGNOFF PASS)
r26    916e501   sign-off     +32.2      0         +6.2  0         0    280.26 x 186.84     ``r26_signoff_p8.rst`` (P = 8, FAIL: record)
r27    ab6e165   final        +17.8      0         +9.0  -         0    256.77 x 171.18     ``r27_nlf_new_rtl.rst`` (slack only)
r28    498bbf9   sign-off     +17.8      0         +9.0  0         0    256.77 x 171.18     ``r28_nlf_signoff.rst`` (FAIL: rebuilt)
r29    2a81a1f   placement    -14.5      -29       -     0         -    280.26 x 186.84     ``r29_place_p8.rst`` (P = 8, placed)
r30    2a81a1f   sign-off     +28.0      0         +9.0  0         0    280.26 x 186.84     ``r30_signoff_p8.rst`` (P = 8, FAIL: record)
r31    c4d00ac   sign-off     +17.8      0         +9.0  0         0    256.77 x 171.18     ``r31_signoff.rst`` (SIGNOFF PASS)
r32    e0bbe65   sign-off     +28.0      0         +9.0  0         0    280.26 x 186.84     ``r32_signoff_p8.rst`` (P = 8, SIGNOFF PASS)
r33    36bfccb   views        -          -         -     -         -    -                   ``r33_views_p8.rst`` (P = 8, nlf_p8 names)
r34    8c1e208   views        -          -         -     -         -    -                   ``r34_readback.rst`` (read-back PASS)
r35    854e2b4   survivors    -          -         -     -         -    -                   ``r35_survivors_p8.rst`` (P = 8, 20 passed)
r36    d17b705   reports      -          -         -     -         -    280.26 x 186.84     ``r36_drop_units_p8.rst`` (r26, r30 layouts)
r37    5e44e93   reports      -          -         -     -         -    -                   ``r37_integration_vt.rst`` (r28, r30 layouts)
r38    10d157b   release      +17.8      0         +9.0  0         0    256.77 x 171.18     ``r38_release_nlf.rst`` (SIGNOFF PASS, 1.1)
r39    10d157b   release      +28.0      0         +9.0  0         0    280.26 x 186.84     ``r39_release_p8.rst`` (P = 8, SIGNOFF PASS, 1.1)
r40    aedf5b0   views        -          -         -     -         -    -                   ``r40_scan_en_readback.rst`` (P = 8, FAIL: scan_en)
r41    94ef547   ECO          +13.9      0         +9.0  0         0    256.77 x 171.18     ``r41_eco_nlf.rst`` (SIGNOFF PASS, ECO)
r42    0a2c96e   ECO          -          -         -     -         0    280.26 x 186.84     ``r42_eco_p8.rst`` (P = 8, ECO, sign-off cut off)
r43    bf17bb6   release      +13.9      0         +9.0  0         0    256.77 x 171.18     ``r43_release_nlf.rst`` (SIGNOFF PASS, 1.2)
r44    bf17bb6   release      +12.6      0         +8.7  0         0    280.26 x 186.84     ``r44_release_p8.rst`` (P = 8, FAIL: record, 1.2)
r45    bf17bb6   sign-off     +12.6      0         +8.7  0         0    280.26 x 186.84     ``r45_record_p8.rst`` (P = 8, SIGNOFF PASS, ECO)
r46    a224b6f   release      +13.9      0         +9.0  0         0    256.77 x 171.18     ``r46_release_nlf.rst`` (SIGNOFF PASS, 1.2)
r47    a224b6f   release      +12.6      0         +8.7  0         0    280.26 x 186.84     ``r47_release_p8.rst`` (P = 8, SIGNOFF PASS, 1.2)
r48    5ff870a   final        +12.1      0         +7.5  0         0    256.77 x 171.18     ``r48_in_valid.rst``
r49    e85b947   final        +13.2      0         +8.5  -         -    256.77 x 171.18     ``r49_flow_timing.rst`` (flow's final report, no sign-off)
r50    f415fab   sign-off     +11.4      0         +9.7  -         0    256.77 x 171.18     ``r50_scan_order.rst`` (slack only, scan order)
r51    916709b   sign-off     +11.2      0         +9.4  -         0    256.77 x 171.18     ``r51_spares.rst`` (spare cells, both grades, five checks PASS)
r52    398abbd   final        +24.73     -         -     -         0    280.26 x 186.84     ``r52_strap_ports.rst`` (P = 8, drop 1.91%, 1.95%)
r53    38ca696   final        -          -         -     -         -    both grades         ``r53_vt_flow.rst`` (Vt recovery in the flow)
r54    9b97566   sign-off     +15.9      0         +9.8  0         0    256.77 x 171.18     ``r54_layout_13.rst`` (1.3 layout, slack, power)
r54    9b97566   sign-off     +16.0      0         +9.1  0         0    280.26 x 186.84     ``r54_layout_13.rst`` (P = 8, 1.3 layout, drop 1.81%)
r55    1d52775   sign-off     +15.9      0         +9.3  0         0    256.77 x 171.18     ``r55_csr_port.rst`` (DR39 laid out, slack and power)
r55    afd2d8f   sign-off     +12.5      0         +9.6  0         0    280.26 x 186.84     ``r55_csr_port.rst`` (P = 8, power over its goal)
r56    9b6f120   bench        -          -         -     -         -    -                   ``r56_interface_figures.rst`` (RTL, P = 4 to 10)
r57    1d52775   sign-off     +15.9      0         +9.3  0         0    256.77 x 171.18     ``r57_signoff_nlf.rst`` (FAIL: clocks, lockup latch)
r58    7d93710   sign-off     +16.0      0         +9.5  0         0    256.77 x 171.18     ``r58_signoff_nlf.rst`` (SIGNOFF PASS, lockup latch beside its flop)
r59    21056a0   sign-off     +16.0      0         +9.8  0         0    280.26 x 186.84     ``r59_signoff_p8.rst`` (P = 8, SIGNOFF PASS, drop 1.94%)
=====  ========  ===========  =========  ========  ====  ========  ===  ==================  ======================================
