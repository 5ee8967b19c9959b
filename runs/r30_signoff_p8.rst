r30: whole sign-off of the speed grade with the placement repair
=================================================================

The speed grade was built from a clean checkout of commit 2a81a1f (the
placement repair and band cap of run r29) with ``make final place
check_floorplan groute_reserve GRADE=p8 NUM_CORES=4`` in 5 min 14 s, and
``signoff run signoff/nlf_p8.toml --record -j 6`` was run on that build. For
its first eight minutes ``make views_readback`` of run r28 ran beside it;
after that it ran alone.

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 479 s
   PASS  lvs          7 of 7 items passed, 748 s
   PASS  electrical   13 of 13 items passed, 1304 s
   PASS  slack        42 of 42 items passed, 1309 s
   PASS  clocks       16 of 16 items passed, 2286 s
   PASS  routing      6 of 6 items passed, 3052 s
   PASS  ir           2 of 2 items passed, 3371 s
   PASS  gatesim      18 of 18 items passed, 3776 s
   PASS  drc          3 of 3 items passed, 3797 s
   PASS  mutants      2 of 2 items passed, 4268 s
   PASS  goals        6 of 6 items passed, 0 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row nlf_p8:record: remove the row
           note: 23 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nlf_p8 (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults

The excerpt leaves out size, placement, design, structure, grid, coverage,
bench, parasitics, corners, macros, crossings, exceptions, constrained, sdc,
rtl and power, which passed too. Every check of the design passed, in both
modes at SS, TT and FF, with the six goals (8 lanes, 392,400 lane cycles,
latency over compute 430, 56.37 frames a second of 1080p, die area
53,377 um2). ``--record`` wrote the speed grade's figures to
``runs/signoff.csv``, and the record check then failed only because the row
``nlf_p8:record`` of ``signoff/pending`` had nothing left under it. Commit
c4d00ac commits the figures and removes the row, and run r32 signs off that
commit.

The run took 71 min 37 s at ``-j 6``, against 1 h 59 min for run r26 at
``-j 4``. The machine's used memory, sampled every 10 s, peaked at 28.9 GB
once the read-back beside it had ended (48 minutes in), and at 35.3 GB with
it. ``-j 6`` stays the job count of the speed grade's whole runs, alone on
the machine.

The drop rose from 1.93% in run r26 to 2.38% (VSS at the east edge of the
core, 280.26, 45.9 um; VDD 2.07% at a lane 3 register near the same edge),
under the 3% limit. The repaired placement puts more of the lanes' cells
against the east edge, the farthest from the bumps west of it; this was read
from the two points and not traced further.

Project checks
--------------

Run on the same build with ``GRADE=p8`` and 3 threads, beside run r31::

   SLVT 11.46% of cells, limit at most 28%: PASS
   RVT 69.22% of cells, limit at least 35%: PASS
   idle/full load 7.58% of standard-cell power, limit at most 15%: PASS
   scan_shift: 34 passed, 0 failed
   reset_check: 16 passed, 0 failed (ID 0x4e4c0108)
   equiv: Verdict: EQUIVALENT (exit 0), 65 s
   hold_buffers: 6125 hold buffers, 3750 of them from the repair after the clock tree, 2375 from the repair after global routing

The idle ratio reads 3.451 of 45.543 mW in the cells (clock 12.918 mW under
load). ``make hold_buffers`` first failed on this build, as told below.

Against nlf and run r26
-----------------------

===============================  ==============  ==============  ==============
Figure                           nlf r15         nlf_p8 r26      nlf_p8 r30
===============================  ==============  ==============  ==============
Synthesized cells                77,710          106,288         106,172
Placed cells (sign-off)          87,628          121,810         120,840
Placed WNS, SS, ideal clocks     -48.1 ps        -110.9 ps       -14.5 ps
Setup WNS, SS                    +19.9 ps        +32.2 ps        +28.0 ps
Hold WNS, FF                     +8.7 ps         +6.2 ps         +9.0 ps
Port skew                        7.9 ps          8.7 ps          9.9 ps
Clock latency (latest mean)      316.4 ps        329.4 ps        343.7 ps
Clock skew                       28.2 ps         33.5 ps         34.8 ps
Clock slew                       25.5 ps         26.8 ps         27.2 ps
Hold buffers                     3,963           6,519           6,125
Static IR drop                   1.86%           1.93%           2.38%
Power, typical corner            66.5 mW         83.3 mW         84.0 mW
Routed wire length               693,092 um      945,460 um      952,847 um
Vias                             907,717         1,211,809       1,216,169
Global-route overflow            0               0               0
Tightest area, global route      -               93%             93%
Router violations                0               0               0
DRC violations                   0               0               0
Coverage, lines / branches       99.7% / 99.5%   99.3% / 99.1%   99.3% / 99.1%
Mutants, all / control           90% / 90%       90% / 80%       90% / 80%
Die area                         44,883 um2      53,377 um2      53,377 um2
===============================  ==============  ==============  ==============

The hold-buffer counts are the census of ``make hold_buffers``. On this build
the census first failed: the database held 3,750 buffers from before global
routing and the clock tree's log counted 3,749. The one more came from the
setup repair at placement (``Inserted 1 hold buffers`` in its log), and
commit 5e4b760 counts that log with the tree's (3,750 and 2,375). The synthesized-cell counts of r26 come from the trial
netlist of run r20 and of r30 from sign-off.
