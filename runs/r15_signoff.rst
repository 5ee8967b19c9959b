r15: whole sign-off of release 1.0 from a clean checkout
========================================================

The repository at commit a48681c was cloned afresh, build/ was pointed at an
empty folder, and ``make signoff NUM_CORES=4 "SIGNOFF_ARGS=--record -j 10"``
was run. The layout is the one of run r13, with the tile window band at
25.92 um, and the committed views had been written from it. The whole make
took 73 minutes: the flow, the views, a sign-off of 2,722 s and the project
checks.

::

   PASS  rebuilt      4 of 4 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 260 s
   PASS  lvs          7 of 7 items passed, 466 s
   PASS  electrical   13 of 13 items passed, 498 s
   PASS  slack        42 of 42 items passed, 502 s
   PASS  routing      6 of 6 items passed, 1114 s
   PASS  clocks       16 of 16 items passed, 1349 s
   PASS  drc          3 of 3 items passed, 2323 s
   PASS  ir           2 of 2 items passed, 2457 s
   PASS  gatesim      18 of 18 items passed, 2526 s
   PASS  mutants      2 of 2 items passed, 2722 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS nlf: 29 passed; not applicable: frozen, antenna, levels, faults, record

The excerpt leaves out the groups lock, placement, size, structure, grid,
design, crossings, macros, parasitics, corners, coverage, exceptions,
constrained, sdc, bench, rtl and power, which passed too. The figures were
written to ``runs/signoff.csv`` with ``--record``.

Figures
-------

===============================  ============  =============  ==============
Figure                           r06b          r12            r15
===============================  ============  =============  ==============
Setup WNS, SS                    +22.9 ps      +25.0 ps       +19.9 ps
Hold WNS, FF                     +8.8 ps       +8.6 ps        +8.7 ps
Port skew, core_clk, SS          9.4 ps        8.6 ps         7.9 ps
Clock latency (latest mean)      285 ps        308.4 ps       316.4 ps
Clock skew                       35.3 ps       24.0 ps        28.2 ps
Clock slew                       30.2 ps       22.6 ps        25.5 ps
Hold buffers                     5,821         3,553 (r08)    3,963 (r13)
Static IR drop, VDD / VSS        1.71%         1.87% / 1.83%  1.86% / 1.56%
Power, typical corner            65.9 mW       67.3 mW        66.5 mW
Routed wire length               749,057 um    698,499 um     693,092 um
Vias                             949,776       909,339        907,717
Router violations                0             0              0
Global-route overflow            222 edges     1 edge         0
Coverage, lines and branches     99.7%, 99.5%  99.7%, 99.5%   99.7%, 99.5%
Mutants, all and control         90%, 90%      90%, 90%       90%, 90%
===============================  ============  =============  ==============

The latest clock mean is cfg_clk's (316.4 ps at SS) and core_clk's is
309.2 ps. The hold-buffer count is the census of run r13 on the same
placement and scripts, and was not taken again on this build. The 5.1 ps of
setup given up against r12 is on a MAC accumulator path outside the band, and
run r13 could not tell it from the spread between placements.

The sign-off mutant check still lists mutants 13, 16 and 111 as survivors, as
it lists 25 and 95, because it does not read the project's proofs and its
simulator cuts the out-of-range index of mutant 13 back into range. All five
are answered in ``make survivors`` (run r05), which passed with 13 passed
and 0 failed on the main build after the merge of the last proof.

Project checks
--------------

The checks that ``make signoff`` runs after the sign-off all passed on the
same build:

=================  ===========================================================
Check              Result
=================  ===========================================================
Vt mix             SLVT 4.66% of cells (at most 28%), RVT 76.45% (at least
                   35%): PASS
Idle ratio         10.42% of full-load standard-cell power (at most 15%):
                   PASS, 3.009 of 28.865 mW
Scan shift         34 passed, 0 failed (16 chains, lockup latch, two skews)
Reset check        16 passed, 0 failed (RTL and netlist)
Equivalence        EQUIVALENT, exit 0 after 22 s, on the copy of the netlist
                   whose scan flops are rewritten (run r09)
=================  ===========================================================

On the same build, ``make views_readback`` compared the views with the flat
layout (run r10, last section), and ``make integration`` gave the pin table
and the clock arrival at each corner in the integration notes.

Not run
-------

The sign-off's antenna check had nothing to judge, because the kit has no
antenna rules, and its LVS check traced the metal and vias to the cells'
pins, because the kit has no LVS deck. The record check was not applicable,
since the run wrote the figures with ``--record`` rather than comparing
them. The
SRAM timing and power rest on typical-only models and are estimates.
