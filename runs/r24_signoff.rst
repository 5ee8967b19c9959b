r24: whole sign-off of the 1.0.1 hand-off from a clean checkout
===============================================================

The repository at commit 4f45484 was cloned afresh, build/ was pointed at an
empty folder, and ``make signoff NUM_CORES=4 "SIGNOFF_ARGS=--record -j 8"``
was run. The commit changes the view scripts, the committed views, the
hand-off SDCs and the notes against release 1.0, and no input of the layout
(the one change to ``constraints/nlf_func.sdc`` is a comment). The whole make
took 88 minutes: the flow, the views, a sign-off of 3,245 s and the project
checks. The largest process held 15.6 GB, and the machine's used memory
peaked at 26.5 GB with the speed grade's placement running beside it.

::

   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lvs          7 of 7 items passed, 356 s
   PASS  equiv        6 of 6 items passed, 459 s
   PASS  electrical   13 of 13 items passed, 677 s
   PASS  slack        42 of 42 items passed, 680 s
   PASS  clocks       16 of 16 items passed, 1614 s
   PASS  routing      6 of 6 items passed, 2498 s
   PASS  ir           2 of 2 items passed, 2806 s
   PASS  gatesim      18 of 18 items passed, 2863 s
   PASS  drc          3 of 3 items passed, 2928 s
   PASS  mutants      2 of 2 items passed, 3245 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nlf: 28 passed; not applicable: lock, frozen, antenna, levels, faults, record

The excerpt leaves out placement, size, structure, grid, design, crossings,
parasitics, corners, coverage, bench, macros, rtl, exceptions, constrained,
sdc and power, which passed too. ``rebuilt`` now compares seven committed
views, the three shift-mode views among them. The clone had no lock folder
beside it, so the lock check had nothing to compare here; the release run r25
compared it. ``--record`` left ``runs/signoff.csv`` unchanged, because every
figure equals run r15's.

Project checks on the same build::

   VT MIX PASS          SLVT 4.66%, RVT 76.45%
   IDLE RATIO PASS      10.42% of standard-cell power
   PASS func SS: 0 port differences in 446 ports     (and func TT, FF, shift SS, TT, FF)
   scan_shift           34 passed, 0 failed
   reset_check          16 passed, 0 failed
   equiv                Verdict: EQUIVALENT (exit 0)

The hand-off SDC compare is new among them (run r17).

Unchanged layout
----------------

``make layout_digest`` compared the final files of this build with those that
a clean checkout of tag ``v1.0`` (commit ca1f0b8) built with ``make final
NUM_CORES=4`` in 12 minutes. The GDS digest leaves out the library and cell
dates, which differ between two runs of the same layout::

   0728f58aa13b81c945972b6d7b3da6b0060bcb84f35e9a322a7aaf4b0ce5efc0  nlf_final.def  r24
   0728f58aa13b81c945972b6d7b3da6b0060bcb84f35e9a322a7aaf4b0ce5efc0  nlf_final.def  v1.0
   e3fcf15781de7045db4885c8441d6ff48def51eecce544ab39f6efe2bff33dc8  nlf_final.gds  r24
   e3fcf15781de7045db4885c8441d6ff48def51eecce544ab39f6efe2bff33dc8  nlf_final.gds  v1.0
   948568a0115093f0910faebb084c82f5ab71f5eea6188a54be293c8b6c621760  nlf_final.v    r24
   948568a0115093f0910faebb084c82f5ab71f5eea6188a54be293c8b6c621760  nlf_final.v    v1.0
   layout_digest: the layouts are equal

The build of run r15 gives the same three digests. To see the compare fail,
one coordinate of the 5,000th XY record of a copy of the GDS was moved by one
database unit, and a second copy was cut off at 1 MB::

   7f3e19154e1bcd64aa29186ebd790b8e500264a035c7090e82c9b81a091b73e5  nlf_final.gds  moved point
   layout_digest: nlf_final.gds differs
   layout_digest: FAIL: the layouts differ
   layout_digest: FAIL: .../nlf_final.gds: bad record length 44 at byte 999964

Both exited with status 1.

Figures
-------

Every figure of the sign-off equals run r15's, as the layout is the same:
setup +19.9 ps at SS, hold +8.7 ps at FF, static drop 1.86% and 1.56%, power
66.5 mW at the typical corner, 693,092 um of wire, 907,717 vias, 0 router
violations and 0 DRC violations.

Not checked
-----------

The layout digest compares the files as written; two layouts that differ
only in the order of their records would read as different. The timing
views were not read back again in this run; runs r10 and r18 did that on the
same layout.
