r04: first pass to GDS
======================

The flow was taken past placement for the first time: scan stitching after
global placement, the clock tree, global and detailed routing, fill, the GDS
merge and the final views (``make final``, 8 threads). Runs b1 to b5 were
made on the RTL of the day; b5 holds the settings that were kept.

==============  ==========  =====  ==========  ==========================================
Stage           Setup WNS   TNS    Hold WNS    Notes
==============  ==========  =====  ==========  ==========================================
placement       -29.1 ps    -143   -5.5 ps     ideal clocks, utilization 63.5%
clock tree      +2.8 ps     0      +6.6 ps     core_clk 289.5 to 340.8 ps, cfg_clk 83.5 to
                                               83.9 ps; 4,461 hold buffers
global route    +12.6 ps    0      +4.3 ps     222 gcell edges one track over the derated
                                               capacity, all with free tracks; 1,360 more
                                               hold buffers
detailed route  -           -      -           0 violations, 749,057 um, 949,776 vias
final           +18.6 ps    0      +7.8 ps     extracted; 96,761 cells without fill,
                                               utilization 65.2%
==============  ==========  =====  ==========  ==========================================

The whole ``make final`` took 4 min 9 s with synthesis, at a peak of 2.5 GB.

What each run decided:

* b1: detailed routing left three M4 spacing faults between macros that
  abutted back to back (0.02 um apart). The floorplan now leaves 0.54 um
  between pairs; b3 and later route with no violation.
* b1: sign-off's slack check failed shift-mode hold from cfg_clk to core_clk
  flops (50 endpoints, -175 ps at SS): in shift the clocks are timed as
  synchronous, but cfg_clk's tree is about 85 ps and core_clk's about 320 ps,
  and the flow timed only the functional mode, whose SDC has no hold between
  the clocks. The flow now exposes that hold to the repair after the tree.
* b2: one hold miss of -0.7 ps into a halo-row macro's write data (the
  SRAMs need about 50 ps of hold). A margin of 20 ps everywhere (b3) took
  12,358 hold buffers and was dropped; b4 gives only the 12 SRAM clock pins
  10 ps more hold uncertainty in the flow.
* b4: sign-off's ``slack``, ``electrical``, ``clocks`` and ``routing`` checks
  passed: setup +22.9 ps (func, SS), hold +8.8 ps (func, FF), clock latency
  285 ps, skew 35.3 ps, port skew 9.4 ps, clock slew 30.2 ps.

The global-route overflow sits over the east end of the tile macro row,
where every tile macro's nets leave their pin channels eastward and M6 is the
only horizontal layer over the macros. The router accepted it and detailed
routing closed; a wider channel east of the tile row would be the real fix.
