r31: nlf at the speed grade's RTL signed off
============================================

A clean checkout of commit c4d00ac, which holds the timing views of run r28
(commit dedd6c9) and the figures of runs r28 and r30 in ``runs/signoff.csv``,
was placed beside the lock folder with build/ pointed at the build of run r28,
and ``signoff run signoff/nlf.toml -j 8`` was run without ``--record``, so
that the record check compared the layout with the committed figures. The
run took 56 min 23 s; the speed grade's project checks of run r30 ran beside
it.

::

   PASS  lock         3 of 3 items passed, 1 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 280 s
   PASS  equiv        6 of 6 items passed, 284 s
   PASS  electrical   13 of 13 items passed, 509 s
   PASS  slack        42 of 42 items passed, 513 s
   PASS  clocks       16 of 16 items passed, 1513 s
   PASS  gatesim      18 of 18 items passed, 2964 s
   PASS  drc          3 of 3 items passed, 2978 s
   PASS  routing      6 of 6 items passed, 2988 s
   PASS  ir           2 of 2 items passed, 3103 s
   PASS  mutants      2 of 2 items passed, 3362 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nlf: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt leaves out placement, size, structure, grid, design, crossings,
parasitics, corners, macros, exceptions, constrained, sdc, rtl, coverage,
bench and power, which passed too. The figures equal those of run r28 (setup
+17.8 ps at SS, hold +9.0 ps at FF, 88,783 placed cells); run r28 compares
them with run r15 and gives the project checks of the same build, all of
which passed. ``make survivors`` passed on the same netlist (13 passed,
0 failed) after commit a11f9e2 moved its mutants to their new lines.

Later commits change records, notes, the hold-buffer census script and the
survivors' line numbers, and no input of the layout or of sign-off's
configuration. This layout is not a release; tag ``v1.0.1`` stays the
released ``nlf``. The views read-back of run r28 fails by 0.1 ps on
``out_ready`` (``views/README.rst``), and that miss stands.
