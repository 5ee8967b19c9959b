r32: the speed grade signed off
===============================

A clean checkout of commit e0bbe65, beside the lock folder, with build/
pointed at the build of run r30, ran ``signoff run signoff/nlf_p8.toml -j 6``
without ``--record``, so that the record check compared the layout with the
figures committed from run r30.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  placement    4 of 4 items passed, 47 s
   PASS  size         2 of 2 items passed, 47 s
   PASS  structure    7 of 7 items passed, 62 s
   PASS  grid         7 of 7 items passed, 74 s
   PASS  design       14 of 14 items passed, 83 s
   PASS  crossings    8 of 8 items passed, 372 s
   PASS  equiv        6 of 6 items passed, 620 s
   PASS  lvs          7 of 7 items passed, 645 s
   PASS  coverage     3 of 3 items passed, 788 s
   PASS  parasitics   3 of 3 items passed, 840 s
   PASS  electrical   13 of 13 items passed, 840 s
   PASS  slack        42 of 42 items passed, 844 s
   PASS  corners      11 of 11 items passed, 844 s
   PASS  exceptions   3 of 3 items passed, 1966 s
   PASS  constrained  19 of 19 items passed, 1966 s
   PASS  clocks       16 of 16 items passed, 1967 s
   PASS  sdc          21 of 21 items passed, 1967 s
   PASS  bench        13 of 13 items passed, 2163 s
   PASS  macros       11 of 11 items passed, 2484 s
   PASS  rtl          6 of 6 items passed, 2532 s
   PASS  routing      6 of 6 items passed, 2714 s
   PASS  power        4 of 4 items passed, 3372 s
   PASS  ir           2 of 2 items passed, 3538 s
   PASS  gatesim      18 of 18 items passed, 3592 s
   PASS  drc          3 of 3 items passed, 3774 s
   PASS  mutants      2 of 2 items passed, 4252 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nlf_p8: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The figures equal those of run r30, which gives them against nlf.
