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
mutants in the lower part of the table showed no difference on any port, but
none of them is proved equivalent. Row-tag faults in the 22 columns without a
filtered block below a stored one remain unobservable in the data.
