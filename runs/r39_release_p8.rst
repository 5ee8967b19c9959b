r39: release run of 1.1, nlf_p8
===============================

On the same clean clone of commit 10d157b, once run r38 had ended, ``make
signoff GRADE=p8 NUM_CORES=4 "SIGNOFF_ARGS=--release -j 6"`` was run alone.
The flow from synthesis to the final GDS took 26 minutes, the views a few
more, and the sign-off under the release bars 4,990 s. The machine's used
memory peaked at 28.8 GB.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 359 s
   PASS  electrical   13 of 13 items passed, 1163 s
   PASS  slack        42 of 42 items passed, 1171 s
   PASS  equiv        6 of 6 items passed, 2093 s
   PASS  routing      6 of 6 items passed, 3437 s
   PASS  ir           2 of 2 items passed, 3556 s
   PASS  gatesim      18 of 18 items passed, 4300 s
   PASS  drc          3 of 3 items passed, 4547 s
   PASS  mutants      2 of 2 items passed, 4990 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       25 of 25 items passed, 0 s
   SIGNOFF PASS nlf_p8: 30 passed; not applicable: frozen, antenna, levels, faults

The excerpt leaves out 17 other groups, which passed too. The report holds
``release: true``. The six goals include the outline (``die_area_um2``, now
the specification's limit), the lane count and 56.37 frames a second of
1080p. The record check compared the run's figures with those of run r30,
all 25 within their bounds, and the rebuilt check found the committed
``nlf_p8`` abstract and six timing views equal to the built ones. The final
DEF and netlist are byte-identical to those of run r30, so the figures of run
r30 stand for the released layout.

Project checks on the same build, after the sign-off::

   SLVT 11.46% of cells, limit at most 28%: PASS
   RVT 69.22% of cells, limit at least 35%: PASS
   idle/full load 7.58% of standard-cell power, limit at most 15%: PASS
   views_rename_check: 10 passed, 0 failed
   PASS func SS: 0 port differences in 446 ports     (and func TT, FF, shift SS, TT, FF)
   FAIL shift_scan_en view SS input setup: scan_en differs by -6.6 ps
   FAIL shift_scan_en view TT input setup: scan_en differs by -5.8 ps
   FAIL shift_scan_en view FF input setup: scan_en differs by -5.3 ps
   scan_shift: 34 passed, 0 failed
   reset_check: 16 passed, 0 failed
   equiv: Verdict: EQUIVALENT (exit 0)

The whole make took 138 minutes and ended with exit 2, because the views
read-back failed on its one listed miss: the ``scan_en`` setup arc of the
shift views, read back with ``scan_en`` free, is up to 6.6 ps pessimistic
against the 5 ps tolerance. Run r40 gives the cause, the resistance of the
long net behind the pin, which a Liberty view can't carry. Every other port
agrees within 0.8 ps and the bounded ports within 0.2 ps. Every other
project check passed.
