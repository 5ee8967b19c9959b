r06: whole sign-off of the first routed layout
==============================================

The final layout of ``make final`` (RTL of commit 7ebfa76, flow of commit
3e10d21, 8 threads) went through a whole ``signoff run signoff/nlf.toml`` in
the modes ``func`` and ``shift`` at the SS, TT and FF corners. The first run
(r06a) failed two checks:

* ``crossings``: ``scan_out[15] takes u_csr_port.core_wdata with no select,
  enable or clock gate that follows from a listed synchroniser out of
  cfg_clk``. Chain 15 ends on a cfg_clk flop, and the functional SDC times
  ``scan_out`` against core_clk. The path carries data only in shift, where
  the two clocks run in phase, so it is listed as scheme ``other`` with that
  reason (commit ed32fe9).
* ``record``: ``runs/signoff.csv`` had no row yet.

The second run (r06b, commit d932ecb and later, ``--record``) wrote
``runs/signoff.csv``. Lines of its report:

::

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 41 s
   PASS  size         2 of 2 items passed, 44 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  design       14 of 14 items passed, 64 s
   PASS  grid         7 of 7 items passed, 68 s
   PASS  crossings    8 of 8 items passed, 172 s
   PASS  equiv        6 of 6 items passed, 495 s
   PASS  lvs          7 of 7 items passed, 568 s
   PASS  electrical   13 of 13 items passed, 661 s
   PASS  parasitics   3 of 3 items passed, 664 s
   PASS  coverage     3 of 3 items passed, 671 s
   PASS  corners      11 of 11 items passed, 673 s
   PASS  slack        42 of 42 items passed, 678 s
   PASS  bench        13 of 13 items passed, 1036 s
   PASS  rtl          6 of 6 items passed, 1224 s
   PASS  macros       11 of 11 items passed, 1266 s
   PASS  routing      6 of 6 items passed, 1349 s
   PASS  exceptions   3 of 3 items passed, 1770 s
   PASS  constrained  19 of 19 items passed, 1772 s
   PASS  clocks       16 of 16 items passed, 1772 s
   PASS  sdc          21 of 21 items passed, 1773 s
   PASS  drc          3 of 3 items passed, 2176 s
   PASS  gatesim      18 of 18 items passed, 2488 s
   PASS  mutants      2 of 2 items passed, 2518 s
   PASS  power        4 of 4 items passed, 2620 s
   PASS  ir           2 of 2 items passed, 2766 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlf: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Figures of the run:

===========================  ==============================
Figure                       Value
===========================  ==============================
Setup slack, func SS         +22.9 ps
Hold slack, FF, both modes   +8.8 ps
Setup slack, shift SS        +3,918 ps
Clock latency, skew          285 ps, 35.3 ps
Port skew, clock slew        9.4 ps, 30.2 ps
Static drop                  1.71% (12.0 mV)
Power, typical corner        65.9 mW (cells 28.0, SRAMs
                             37.9)
Placed cells                 89,733, utilization 65.2%
Wire length                  749,058 um, 949,776 vias
Router violations, DRC       0, 0
Coverage                     99.7% lines, 99.5% branches
Mutants                      90% and 90%
===========================  ==============================

The project's own checks on the same files: ``make vt_mix`` SLVT 5.09%,
RVT 77.33% (PASS); ``make idle_ratio`` 2.817 mW idle against 28.286 mW
full load, 9.96% (PASS, extracted parasitics); ``make scan_shift`` 34
passed; ``make reset_check`` 16 passed; ``make equiv`` EQUIVALENT (on a
copy whose scan flops are plain flops, see ``tools/README.rst``).

The block is one flat level, so no flat timing run across a hierarchy
applies; the ``levels`` check is not applicable for the same reason.
