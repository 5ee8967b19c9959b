r25: release run of 1.0.1
=========================

The build of run r24 was taken unchanged into a clean checkout of commit
500b0bf, which adds the record of r24 and the README's release section to the
commit of r24 and changes no input of the flow, the views or the sign-off.
``signoff run signoff/nlf.toml --release -j 10 --out build/signoff/release``
was run beside the speed grade's project checks and took 2,909 s. The
machine's used memory peaked at 31.9 GB.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  slack        42 of 42 items passed, 486 s
   PASS  routing      6 of 6 items passed, 1767 s
   PASS  clocks       16 of 16 items passed, 1932 s
   PASS  drc          3 of 3 items passed, 2533 s
   PASS  ir           2 of 2 items passed, 2584 s
   PASS  mutants      2 of 2 items passed, 2884 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nlf: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt leaves out 20 other groups, which passed too. The report holds
``release: true`` and no check that was not run. The lock check compared the
specification's limits and the testbench with the locked copies, and the
record check compared the run's figures with ``runs/signoff.csv``, all 24
within their bounds. Commit 500b0bf is tagged ``v1.0.1``.
