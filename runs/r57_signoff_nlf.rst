r57: whole sign-off of nlf on the layout of run r55
===================================================

``make signoff NUM_CORES=4 SIGNOFF_ARGS="--record -j 8"`` on the ``nlf``
layout of run r55 (commit 1d52775), with the views written again from it.
The figures were recorded because the new layout moved the wire length by
3.7% from the recorded one, over the record check's 2%.

Sign-off gave **SIGNOFF FAIL** on one check of 29::

   FAIL  clocks       14 of 16 items passed, 2383 s
           fail slew/func/TT: 95.771 ps (at most 60), scan_lockup_15/CLK; 9 of 25937 pins over
           fail slew/shift/TT: 95.771 ps (at most 60), scan_lockup_15/CLK; 9 of 25937 pins over
   PASS  mutants      2 of 2 items passed, 3894 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF FAIL nlf (not signed off): 28 passed; failed: clocks; not applicable: frozen, antenna, levels, faults, record

The re-stitch of the scan chains after the clock tree placed the lockup
latch of chain 15 halfway between the chain's last ``core_clk`` flop (in
ring 1, at 75 um, 76 um) and its first ``cfg_clk`` flop (in the register
port, at 206 um, 163 um), and connected it to that flop's gated leaf net as
built. The net then carried a 67 um branch, and the eight flops on it and
the latch broke the slew limit at TT. The flow times the slow and fast
corners only, and its repair had upsized the latch to DLLx3 without
reaching the limit. The latch is now placed beside the flop that it follows
(run r58).

Every other check passed, among them lvs, drc, ir, power (65.965 mW),
gatesim, coverage and mutants. The mutant check listed survivors 8, 14, 17
and 25 of all mutants and 95 and 112 of control, above its bars; survivor 8
(``valid_seen`` stuck at 0 in the loader's sleep) is the one that ``make
idle_run`` kills. The project checks that ``make signoff`` runs after the
sign-off were stopped once the fault was known, after ``make vt_mix`` and
``make leakage`` had passed (49.4 and 503.1 uW at TT and SS).
