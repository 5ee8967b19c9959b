r38: release run of 1.1, nlf
============================

Commit 10d157b was cloned afresh beside the lock folder, build/ was pointed
at an empty folder, and ``make signoff NUM_CORES=4 "SIGNOFF_ARGS=--release -j
8"`` was run. The whole make took 95 minutes: the flow, the views, a
sign-off of 3,334 s under the release bars, and the project checks. It ended
with exit 0. For about 23 minutes of the sign-off a rehearsal of CI ran
beside it, and the machine's used memory peaked at 44.3 GB then.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 400 s
   PASS  electrical   13 of 13 items passed, 506 s
   PASS  slack        42 of 42 items passed, 509 s
   PASS  equiv        6 of 6 items passed, 1453 s
   PASS  routing      6 of 6 items passed, 2389 s
   PASS  ir           2 of 2 items passed, 2656 s
   PASS  drc          3 of 3 items passed, 2984 s
   PASS  gatesim      18 of 18 items passed, 3029 s
   PASS  mutants      2 of 2 items passed, 3334 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       24 of 24 items passed, 0 s
   SIGNOFF PASS nlf: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt leaves out 17 other groups, which passed too. The report holds
``release: true``. The record check compared the run's figures with those of
run r28 in ``runs/signoff.csv``, all 24 within their bounds, and the
rebuilt check found the committed abstract and the six timing views, written
by the read-back fixes of run r34, equal to the built ones. The final DEF and
netlist are byte-identical to those of run r28, so the figures of run r28
stand for the released layout.

Project checks on the same build::

   SLVT 11.20% of cells, limit at most 28%: PASS
   RVT 69.15% of cells, limit at least 35%: PASS
   idle/full load 10.76% of standard-cell power, limit at most 15%: PASS
   views_rename_check: 10 passed, 0 failed
   PASS func SS: 0 port differences in 446 ports     (and func TT, FF, shift SS, TT, FF)
   PASS views agree with the flat layout
   scan_shift: 34 passed, 0 failed
   reset_check: 16 passed, 0 failed
   equiv: Verdict: EQUIVALENT (exit 0)

The read-back's largest port difference, view against flat layout, is
0.7 ps in both modes (``scan_out[10]`` setup at SS), the bounded ports agree
within 0.1 ps, and the ``scan_en`` arcs read back with ``scan_en`` free are
at most 4.0 ps pessimistic (setup at TT).
