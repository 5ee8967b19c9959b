r12: whole sign-off from a clean checkout
=========================================

The repository at commit 2ced967 was cloned afresh, build/ was pointed at an
empty folder, and ``make signoff NUM_CORES=4 "SIGNOFF_ARGS=--record -j 12"``
was run. The layout combines the tile row of run r07 with the clock tree of
run r08. The flow took about 4 minutes and the sign-off 2,119 s.

::

   PASS  slack        42 of 42 items passed, 525 s
   PASS  clocks       16 of 16 items passed, 1383 s
   PASS  routing      6 of 6 items passed, 1697 s
   PASS  drc          3 of 3 items passed, 1805 s
   PASS  lvs          7 of 7 items passed, 324 s
   PASS  ir           2 of 2 items passed, 2038 s
   PASS  mutants      2 of 2 items passed, 2119 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nlf: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

The figures were written to ``runs/signoff.csv`` with ``--record``.

===============================  ============  ============
Figure                           r06b          r12
===============================  ============  ============
Setup WNS, SS                    +22.9 ps      +25.0 ps
Hold WNS, FF                     +8.8 ps       +8.6 ps
Port skew, core_clk, SS          9.4 ps        8.6 ps
Clock latency (latest mean)      285 ps        308.4 ps
Clock skew                       35.3 ps       24.0 ps
Clock slew                       30.2 ps       22.6 ps
Hold buffers                     5,821         3,553 (r08)
Static IR drop, VDD / VSS        1.71%         1.87% / 1.83%
Power, typical corner            65.9 mW       67.3 mW
Routed wire length               749,057 um    698,499 um
Vias                             949,776       909,339
Router violations                0             0
Global-route overflow            222 edges     1 edge
SLVT share of cells              5.09%         9.58%
Coverage, lines and branches     99.7%, 99.5%  99.7%, 99.5%
Mutants, all and control         90%, 90%      90%, 90%
===============================  ============  ============

The latest clock mean is now cfg_clk's (308.4 ps at SS), whose tree r08
delays to core_clk's (299.7 ps). The hold-buffer count is the census of run
r08, made on the same placement and clock-tree script, and was not recounted
on this build.

Global route of this build ended with one vertical gcell edge one track over
the derated capacity (capacity 24, usage 25, at 69.5, 15.4 um in the tile
window band, GRT-9010, with free tracks). The r07 floorplan with the old
clock tree ended with none, so the clock-tree change of r08 brought it back.
Detailed routing closed with no violation. The item stands again in
``signoff/pending``.

The five survivors of the mutant check (13, 16, 25, 95 and 111) are still
neither killed nor proved equivalent, and the row-tag gap in 22 of the 30
columns is still open. The project scripts that ``make signoff`` runs after the sign-off all passed
on the same build: Vt mix (SLVT 9.58%, RVT 73.33%), idle ratio (9.88% of
full-load cell power), scan shift (34 passed, 0 failed), reset check (16
passed, 0 failed) and equivalence (EQUIVALENT, exit 0 after 34 s, on the copy
of the netlist whose scan flops are rewritten, see run r09).
