r41: ECO of nlf on the release 1.1 layout
=========================================

The start is the release 1.1 layout of ``nlf`` as the release run r38 built
it from commit 10d157b. ``make eco`` (commit 6c54b46, the ECO at a fixed 4
threads) found its final DEF, GDS and netlist equal to the committed digests
in ``flow/frozen_nlf.sha256``, ran ``flow/eco.tcl`` on its routed database
and the SPEF of its final report, and then the flow's final report and GDS
merge in ``build/eco``. The ECO took 3.5 minutes. The same ECO at 8 threads
gave a byte-identical DEF, GDS and netlist. The views were written from the
ECO with ``make views FLOW_BUILD=build/eco``, committed at 94ef547, and the
whole sign-off ``signoff run signoff/nlf_eco.toml --record -j 6`` gave
**SIGNOFF PASS** in 4,686 s.

Edits
-----

The ECO's log::

   start: nlf, 204832 instances, setup SS 9.14, setup TT 121.78, setup FF 176.21, hold SS 23.71, hold TT 15.17, hold FF 9.21 ps
   Vt recovery: 84718 candidate cells, 3760 clock network cells left as they are
   Vt step at 150 ps: 5739 swapped, 0 taken back, setup SS 9.14, ...
   Vt step at 50 ps: 2548 swapped, 45 taken back, setup SS 12.17, ...
   Vt step at 17 ps: 796 swapped, 567 taken back, setup SS 12.01, setup TT 114.97, setup FF 173.78, hold SS 23.96, hold TT 16.04, hold FF 8.99 ps
   Vt recovery: 5879 cells SL to R
   Vt recovery: 12616 cells L to R
   Vt recovery: 1515 cells SL to L
   Vt recovery: 20010 cells swapped in all
   port buffer: scan_en had 7 loads, now eco_port_buf_scan_en18008 (BUFx4f_ASAP7_75t_L) drives them
   placement: 68773 cells locked, 20011 free, 0 start cells moved
   routing: 2 nets to route again: eco_port_scan_en17713 scan_en
   routing: 0 router violations
   end: 204835 instances, setup SS 12.01, setup TT 114.97, setup FF 173.78, hold SS 23.96, hold TT 16.04, hold FF 8.99 ps

These slacks are the router's timer on the flow's own extraction, in which
the start's worst setup path reads 9.1 ps against sign-off's 17.8 ps. The
ECO keeps every path end at or above 12 ps of setup and 5 ps of hold at
every corner, or at its start value where that was lower, so the one path end
below 12 ps was left as it was. The thresholds fall from 150 ps to 17 ps, and
each step takes back the swaps on every path that then misses: 2,402 swaps
in all were taken back and their cells left at their last Vt.

``scan_en`` was the only input that drove more than one load. Every other
data input drives one buffer that the placement put beside its pin. The
placement buffers the inputs with the functional SDC loaded, which holds
``scan_en`` at 0 by case analysis, and its port buffering passes over inputs
held that way. ``make port_buffer_probe`` repeats that buffering on the
database before it, once as the flow does and once with the case analysis
removed::

   port_buffer_probe: case analysis held, scan_en drives 29095 pins after buffering
   port_buffer_probe: case analysis removed, scan_en drives 1 pins after buffering

In the first trial the swaps were made inside the incremental global route
session, which took them for pin changes and took off the wires of 43,323
nets for the detailed router. The swaps keep every outline and pin shape
(the script compares them for each pair), so they now come before the session,
and only the two ``scan_en`` nets are routed again.

Sign-off
--------

::

   PASS  frozen       7 of 7 items passed, 358 s
   PASS  electrical   13 of 13 items passed, 1121 s
   PASS  slack        42 of 42 items passed, 1128 s
   PASS  rtl          6 of 6 items passed, 1964 s
   PASS  ir           2 of 2 items passed, 3347 s
   PASS  drc          3 of 3 items passed, 4373 s
   PASS  mutants      2 of 2 items passed, 4686 s
   PASS  goals        8 of 8 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlf_eco: 30 passed; not applicable: antenna, levels, faults, record

The frozen check against the rebuilt release 1.1 DEF reported 0 changes for
each of ports, logic, clock_tree, placement, pins, pin_order and outline, with
the figures cells_added 1, cells_removed 0, cells_resized 20,010,
cells_moved 0 and nets_rerouted 2. No ``except`` entry was needed. The
record check wrote the first figures of ``nlf_eco``, so it compared none.

======================================  ========================  ========================
Figure                                  1.1 (r38)                 ECO (r41)
======================================  ========================  ========================
Setup slack, func, SS                   +17.8 ps                  +13.9 ps
Setup slack, func, TT                   +121.1 ps                 +118.5 ps
Setup slack, func, FF                   +176.4 ps                 +173.6 ps
Hold slack, func, SS                    +24.8 ps                  +24.5 ps
Hold slack, func, TT                    +15.2 ps                  +16.2 ps
Hold slack, func, FF                    +9.0 ps                   +9.0 ps
Setup slack, shift, SS / TT / FF        +3969 / +3982 / +3987 ps  +3975 / +3986 / +3990 ps
Hold slack, shift, SS / TT / FF         +24.8 / +15.2 / +9.0 ps   +24.5 / +15.8 / +9.0 ps
Cell leakage, TT (``make leakage``)     220.9 uW                  86.5 uW (-60.9%)
Cell leakage, SS                        1572.5 uW                 715.0 uW (-54.5%)
SLVT / LVT / RVT cells                  9,940 / 17,448 / 61,395   2,546 / 6,348 / 79,890
SLVT / RVT share                        11.20% / 69.15%           2.87% / 89.98%
Power at TT, load window                67.05 mW                  66.27 mW
Leakage in sign-off's power, SRAMs too  1.717 mW                  1.620 mW
Static drop, VDD / VSS                  1.62% / 1.68%             1.59% / 1.65%
Wire length                             676,275 um                676,277 um
Vias                                    902,384                   902,392
Placed cells                            88,783                    88,784
Idle power ratio                        10.76%                    10.56%
======================================  ========================  ========================

The 1.1 figures are those of the release run r38, whose layout equals that
of run r28. The clock arrival at every corner (``make integration``) is the
same as run r37's to 0.1 ps, because the clock tree is untouched.

Project checks
--------------

All ran on the ECO's files (``FLOW_BUILD=build/eco``) and passed:

* ``make views`` with ``make views_rename_check``: 10 passed, 0 failed. The
  LEF abstract is byte-identical to release 1.1's, and the six timing views
  changed with the Vt swaps.
* Vt mix: SLVT 2.87%, RVT 89.98%, PASS. Leakage against the release 1.1
  DEF: 60.85% less at TT, 54.53% less at SS, each against a bar of 30%, PASS.
  Idle ratio 10.56%, PASS.
* ``make views_readback``: PASS. The largest port difference is 0.7 ps
  (``scan_out[10]`` setup at SS), the bounded ports agree within 0.1 ps, and
  ``scan_en`` with ``scan_en`` free is within 0.1 ps for setup and hold at SS,
  TT and FF (run r40 read -3.7 ps for its setup at SS on the 1.1 views).
* ``make views_sdc_compare``: 0 port differences in 446 ports, both modes,
  three corners.
* ``make scan_shift``: 34 passed, 0 failed. Its first run failed because the
  ECO had copied the chain file after the netlist and the check took the
  newer chain file for another run's. The ECO now copies it with its date.
* ``make reset_check``: 16 passed. ``make equiv``: EQUIVALENT.

Not run here: the release bars (``--release``) and a ``make signoff`` from a
clean checkout, which release 1.2 needs.
