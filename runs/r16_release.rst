r16: release run of 1.0
=======================

The clean checkout of run r15 was brought to commit ca1f0b8, which adds the
run records, the proofs of the surviving mutants and the empty
``signoff/pending`` to the committed files of r15 and changes no input of
the flow. On the build of run r15, unchanged,
``signoff run signoff/nlf.toml --release -j 12 --out build/signoff/release``
was run and took 2,465 s.

::

   PASS  rebuilt      4 of 4 items passed, 1 s
   PASS  slack        42 of 42 items passed, 623 s
   PASS  routing      6 of 6 items passed, 1886 s
   PASS  drc          3 of 3 items passed, 2104 s
   PASS  mutants      2 of 2 items passed, 2452 s
   PASS  ir           2 of 2 items passed, 2465 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nlf: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt leaves out 22 other groups, which passed too. The report holds
``release: true`` and no check that was not run. The record check compared
the run's figures with those that run r15 wrote to ``runs/signoff.csv``, and
all 24 lay within its bounds. No figure was recorded by this run.
