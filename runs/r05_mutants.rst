r05: mutants
============

The sign-off mutant check on the RTL of commit 7ebfa76 with the first
testbench caught 24 of 30 mutants of the general draw (80%, bar 85%) and
passed the control draw. Each survivor was applied by hand to a copy of the
RTL, which ran beside the unchanged RTL on the same inputs in all nine runs,
from a zero start and from an all-ones start, with every output port
compared at every edge of both clocks.

=======  ===============================================  ===================================================
Mutant   Change                                           Outcome
=======  ===============================================  ===================================================
5        requant lane 0, one bit of a level-5             changes output only when M has bits 0 and 1 set and
         compressor input inverted                        S is small; arith set 0 now uses M = 3 on four
                                                          layer-2 channels, caught by ``arith``
11, 91   row-tag valid of column 26 never set; row tag    visible only in an enabled block below a stored
         of column 12 written by every write              block; ``edges`` now filters (12,1) and (26,1)
96       row tag of column 23 written by every write      the workload's four blocks moved to columns 22 and
                                                          23, caught by ``workload``
27       a requant stage keeps its value through a core   shows as a configuration write refused just after a
         reset                                            reset; ``resets`` now raises writes during and just
                                                          after core resets
13       an L1 bias index bit stuck, pointing past the    not observable in the RTL simulation: the simulator
         768-bit vector                                   folds the index back into range
16       tile read register reloaded every cycle          reloads the same value, since the macro output
                                                          changes only on the buffer owner's reads
25       copy-group branch of a count never taken         the count is not used by copy groups
95       top-row phase term forced on                     the beats it selects exist only in that phase
111      ring 1 read strobe forced on                     extra reads write nothing; the window store samples
                                                          only after real reads
=======  ===============================================  ===================================================

After these tests (commit of the mutant answers) the check passes both
draws: 27 of 30 (90%) and 18 of 20 (90%); the draw did not change. The five
mutants in the lower part of the table showed no difference on any port, and
none of them was proved equivalent at that point.

Survivors and row-tag coverage
------------------------------

The survivors were then answered by proof where one could be had. ``make
survivors`` applies each mutant to a copy of the RTL and compares its module
with the unchanged one in Yosys (read_slang, miter, AIGER with every register
at zero) and ABC's ``dprove``. Change 0, a layer-3 weight set forced to 0, is
no survivor and is run as the bad input that the proof must reject.

=======  ==========================================  ===============================  ==========================
Mutant   Method                                      Result                           Time
=======  ==========================================  ===============================  ==========================
25       ``nlf_sequencer`` against its mutant        EQUIVALENT (549 latches,         under 1 s
                                                     5,172 AND gates)
95       lemma in ``nlf_loader``: ``emit_valid``     LEMMA PROVED (494 latches,       1 s
         rises only in ``PHASE_TOP``, row store cut  2,985 AND gates)
111      ``nlf_ring_window`` with the clock gate     undecided, ABC stopped by the    1,500 s
         model, clocks as logic                      time-out
13       whole design, synthesized netlist against   INCONCLUSIVE (exit 2), no        242 s
         the mutant RTL in the equivalence checker   relation between the registers
16       as 13                                       INCONCLUSIVE (exit 2)            796 s
0        ``nlf_sequencer``, open proof               NOT EQUIVALENT, as required      under 1 s
0        whole design, equivalence checker           INCONCLUSIVE (exit 2)            439 s
=======  ==========================================  ===============================  ==========================

Mutants 25 and 95 are proved. Mutants 13, 16 and 111 remain open survivors,
since an undecided proof counts as a fail. The whole-design runs did not
reject change 0 either, so they say nothing until the reset state is given to
the checker, which it asks for in its verdict. Note that the edit of mutant 25
in the script takes the layer-2 or layer-1 head count where the copy branch
would have run, which matches the sign-off's ``pick_copy`` stuck at 0 only
while one of those heads is picked in the same cycle.

The row-tag faults are now observable in every column. ``arith``,
``backpressure`` and ``framing`` moved their filtered blocks into row 1 below
blocks sent first with enable 0, and ``edges`` gained 16 cut phases, one for
each column that no other case reaches. A cut phase compares the header and
rows 0 to 2 of the probed block and then ends with a core reset, which keeps
the added simulation short. ``python3 model/make_cases.py`` prints the column
table, and ``test_every_column_has_a_filtered_block_below_a_stored_one`` fails
when a column has none.

==============================  ====================================
Columns                         Run
==============================  ====================================
1, 2, 12, 26, 29                ``edges`` p0
0, 3, 5, 6, 8, 13, 14, 17 to    ``edges`` p1 to p16, one column each
21, 24, 25, 27, 28
4, 7                            ``framing``
9, 10, 11                       ``arith``
15, 16                          ``backpressure`` (both seeds)
22, 23                          ``workload``
==============================  ====================================

In column 22 no other column writes another row between the stored block and
the filtered one, so a row tag of column 22 written by a wrong column would
still go unseen there.

Sign-off run ``mutants_func`` (``--only design,bench,coverage,mutants``) on
this bench passed every check.

=====================  ==========================  ==============
Figure                 Before                      mutants_func
=====================  ==========================  ==============
general draw           27 of 30 (90%)              90%
control draw           18 of 20 (90%)              90%
line coverage          not recorded here           99.7% (1603 of 1608)
branch coverage        not recorded here           99.5% (652 of 655)
RTL simulation         not recorded here           15.7 s
=====================  ==========================  ==============

The check set aside 14 drawn mutants by its own rule and listed 13, 16, 25, 95
and 111 as survivors again, since the proofs above are the project's and not
the check's. The gate-level runs (gatesim) were not run on the new bench.
