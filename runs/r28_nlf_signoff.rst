r28: whole sign-off of nlf at the speed grade's RTL
===================================================

The RTL change of run r21 (registered operand selects, a scale and shift in
each requant lane) changed the netlist of ``nlf`` at P = 5, so ``nlf`` was
signed off again. The repository at commit 498bbf9 was cloned afresh beside
the lock folder, build/ was pointed at an empty folder, and ``make signoff
NUM_CORES=4 "SIGNOFF_ARGS=--record -j 8"`` was run. The whole make took 96
minutes: the flow, the views, a sign-off of 3,591 s and the project checks.
The speed grade's trials of run r29 ran beside it.

::

   PASS  lock         3 of 3 items passed, 0 s
   FAIL  rebuilt      1 of 7 items passed, 2 s
           fail views/nlf_SS.lib: 1 entries differ from build/views/nlf_SS.lib: (its groups)
           (the same for nlf_TT.lib, nlf_FF.lib and the three shift views)
   PASS  lvs          7 of 7 items passed, 507 s
   PASS  electrical   13 of 13 items passed, 958 s
   PASS  slack        42 of 42 items passed, 964 s
   PASS  equiv        6 of 6 items passed, 2044 s
   PASS  routing      6 of 6 items passed, 2164 s
   PASS  clocks       16 of 16 items passed, 2555 s
   PASS  ir           2 of 2 items passed, 3121 s
   PASS  gatesim      18 of 18 items passed, 3270 s
   PASS  drc          3 of 3 items passed, 3281 s
   PASS  mutants      2 of 2 items passed, 3591 s
   PASS  goals        3 of 3 items passed, 0 s
   N/A   record       22 figures were written to runs/signoff.csv, not compared
   SIGNOFF FAIL nlf (not signed off): 28 passed; failed: rebuilt; not applicable: frozen, antenna, levels, faults, record

The excerpt leaves out placement, size, structure, grid, design, crossings,
parasitics, corners, macros, bench, coverage, rtl, exceptions, constrained,
sdc and power, which passed too. Every check of the design passed, in both
modes at SS, TT and FF. The one failure is ``rebuilt``: the committed timing
views were still those of release 1.0.1, while the views built from the new
layout differ. The LEF abstract was equal. Commit dedd6c9 commits the views of
this build, and run r31 signs off that commit.

``--record`` wrote 22 figures of this layout to ``runs/signoff.csv`` in
place of those of run r15; the file is committed with run r31.

Project checks on the same build::

   SLVT 11.20% of cells, limit at most 28%: PASS
   RVT 69.15% of cells, limit at least 35%: PASS
   idle/full load 10.76% of standard-cell power, limit at most 15%: PASS
   PASS func SS: 0 port differences in 446 ports     (and func TT, FF, shift SS, TT, FF)
   scan_shift: 34 passed, 0 failed
   reset_check: 16 passed, 0 failed (ID 0x4e4c0105)
   equiv: Verdict: EQUIVALENT (exit 0), 27 s

``make views_readback NUM_CORES=3`` on the same build **failed**::

   SS     input  hold     +36.7    +37.0   +0.3  -5.1 at out_ready
   FAIL func view SS input hold: out_ready differs by -5.1 ps
   FAIL shift_scan_en view SS input hold: out_ready differs by -5.1 ps

The view reads the hold slack of ``out_ready`` at SS 5.1 ps lower than the
flat layout, 0.1 ps over the check's 5 ps; at FF, where hold binds, the
largest input difference is 0.3 ps. Every other port, and each reset, is
within 5 ps (``views/README.rst`` has the table). It stays a listed miss.

Against run r15
---------------

=============================  ==============  ==============
Figure                         r15 (1.0)       r28 (new RTL)
=============================  ==============  ==============
Synthesized cells              77,710          78,360
Placed cells                   87,628          88,783
Setup WNS, SS                  +19.9 ps        +17.8 ps
Hold WNS, FF                   +8.7 ps         +9.0 ps
Port skew                      7.9 ps          10.1 ps
Clock latency (latest mean)    316.4 ps        303.4 ps
Clock skew                     28.2 ps         27.3 ps
Clock slew                     25.5 ps         26.5 ps
Hold buffers                   3,963           3,858
Static IR drop                 1.86%           1.68%
Power, typical corner          66.5 mW         67.1 mW
Routed wire length             693,092 um      676,275 um
Vias                           907,717         902,384
Global-route overflow          0               0
Router violations              0               0
DRC violations                 0               0
Vt mix, SLVT / RVT             4.66% / 76.45%  11.20% / 69.15%
Idle ratio                     10.42%          10.76%
Coverage, lines / branches     99.7% / 99.5%   99.7% / 99.5%
Mutants, all / control         90% / 90%       90% / 90%
Cycles a block                 78,489          78,489
Latency from idle              78,839          78,839
=============================  ==============  ==============

The hold-buffer count is the census of ``make hold_buffers``. The tightest
area of the global route read 95% at (71.8, 11.4) um. The new RTL's registered
selects cost 650 synthesized cells and 2.1 ps of setup at SS, and three times
as many SLVT cells, still well under the limit; cycle counts are unchanged.
