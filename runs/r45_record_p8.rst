r45: sign-off of the speed grade's ECO with --record
====================================================

On the build of run r44 (commit bf17bb6, ``build/p8/eco``), ``signoff run
signoff/nlf_p8_eco.toml --record -j 8`` was run with its own output folder,
so that the release run's report stayed as it was. It took 4,205 s and gave
**SIGNOFF PASS**, the record check writing the first 23 figures of
``nlf_p8_eco`` to ``runs/signoff.csv`` without comparing them. These are
the figures that the sign-off of run r42 was to write before the machine
stopped.

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 68 s
   PASS  size         2 of 2 items passed, 77 s
   PASS  grid         7 of 7 items passed, 101 s
   PASS  structure    7 of 7 items passed, 103 s
   PASS  design       14 of 14 items passed, 108 s
   PASS  frozen       7 of 7 items passed, 322 s
   PASS  lvs          7 of 7 items passed, 494 s
   PASS  coverage     3 of 3 items passed, 602 s
   PASS  crossings    8 of 8 items passed, 723 s
   PASS  electrical   13 of 13 items passed, 740 s
   PASS  parasitics   3 of 3 items passed, 743 s
   PASS  slack        42 of 42 items passed, 750 s
   PASS  corners      11 of 11 items passed, 750 s
   PASS  macros       11 of 11 items passed, 1122 s
   PASS  equiv        6 of 6 items passed, 1526 s
   PASS  bench        13 of 13 items passed, 1817 s
   PASS  exceptions   3 of 3 items passed, 1989 s
   PASS  constrained  19 of 19 items passed, 1990 s
   PASS  clocks       16 of 16 items passed, 1990 s
   PASS  sdc          21 of 21 items passed, 1991 s
   PASS  routing      6 of 6 items passed, 2938 s
   PASS  gatesim      18 of 18 items passed, 3624 s
   PASS  rtl          6 of 6 items passed, 3630 s
   PASS  power        4 of 4 items passed, 3689 s
   PASS  drc          3 of 3 items passed, 3764 s
   PASS  ir           2 of 2 items passed, 3866 s
   PASS  mutants      2 of 2 items passed, 4167 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        11 of 11 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       23 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nlf_p8_eco: 30 passed; not applicable: antenna, levels, faults, record

All 117 figures of this report equal those of run r44's report, but for
the RTL simulation's run time (14.95 s against 10.85 s), so the table of run
r44 holds for this run. The release bars were not applied here: release 1.2
needs ``make signoff`` of both grades from one commit that holds these
rows, under ``--release``, which has not been run yet.
