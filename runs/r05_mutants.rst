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

Survivors 13, 16 and 111
------------------------

The sign-off's own record names the three changes. The run ``signoff run
signoff/nlf.toml --only mutants -j 2 --out build/signoff-mutants`` passed in
1,556 s, kept the draw and listed the same five survivors::

    survivor 13 (all): rtl/nlf_core.sv:419: bit 7 of '24 * (8 * 32'(bias_set) + m)' stuck at 1
      in 'l1_bias[24 * (8 * 32'(bias_set) + m) +: 24]', in the logic of u_core.bias_q
      (Yosys's $shiftx, pin B, bit 10 of 12)
    survivor 16 (all): rtl/nlf_sram_256x128.sv:41: 'ce & ~we' stuck at 1 in 'read_pending <= 1'b0;',
      in the logic of u_tile_buffer.g_macro[0].u_sram.read_pending
    survivor 111 (control): rtl/nlf_ring_window.sv:224: u_core.u_ring1.read_go stuck at 1
      in 'write | read_go', in the logic of u_core.u_ring1.ram_ce

In the mutated netlist of that run the select of mutant 13 is
``[$signed({1'h0, _01560_, _04187_[6:0], 3'h0}) +: 24]`` with ``_04187_ = 3 *
(8 * set + 2)``, so the stuck bit adds 1,024 to the bias index of MAC 2 only.
The edits in ``tests/mutants/run_survivors.py`` match all three changes.

Mutant 13
~~~~~~~~~

The stuck bit moves the index to 1,072 to 1,648, wholly past the 768-bit
vector. The three tools give that read different values. A small module with
the same select was run in each of them:

==============================  ==========================================
Tool                            Value of the out-of-range select
==============================  ==========================================
Verilator 5.046                 the in-range word: the index is cut to the
                                10 bits that address 768 bits, without a
                                warning
Four-state simulator, Icarus    all x, as IEEE 1800 defines it
Yosys ``eval``                  all x (``$shiftx`` fills with x), which
                                synthesis may set to any value
==============================  ==========================================

In Verilator, which the sign-off uses, the mutant is therefore the unchanged
design, and no testbench run in Verilator can catch it. It is not equivalent
to the RTL, because its bias is undefined, and it is caught by the existing
``workload`` vectors in the four-state simulator. ``make survivors`` now runs
``workload`` there on the unchanged RTL and on the mutant:

============  =======================================================  ======
Run           Result                                                   Time
============  =======================================================  ======
unchanged     BENCH PASS                                               3 s
mutant 13     BENCH FAIL workload p0 out_data or out_last unknown      under
              while out_valid at cycle 70343                           1 s
============  =======================================================  ======

The sign-off will keep listing 13 as a survivor, since its simulator folds
the index back. These runs needed a timescale for the simulator
(``SIM_RUN``), because the testbench sets none and the 0.709 ns clock stalled
at time 0 before.

Mutant 111
~~~~~~~~~~

The proof compares ``nlf_ring_window`` (ring 1 parameters) with its mutant,
with both SRAM wrappers inside and two changes to the model:

* Each clock gate is modelled as an enable. The gate's latch holds
  ``enable | rst | test_en`` while the clock is low, so the gated clock rises
  at exactly those clock edges before which that term was high. A flop behind
  the gate is then a flop on the free clock that loads where the term is high
  and holds otherwise. ``tests/mutants/gates_as_enables.py`` makes this change
  in Yosys and fails if a flop is left on a gated clock. ``store_clk`` is
  joined to ``clk``, because the window store loads only under
  ``return_valid[2]``, which is the enable of its gate in ``nlf_core``.
* The fakeram is cut and both sides read one shared RAM
  (``tests/mutants/shared_ram_miter.v``). A read returns a free word to every
  side that reads in that cycle, and each side's macro output changes only
  where its chip enable is high. The miter fails on different writes, or on
  reads by both sides at different addresses, so that the free word always
  stands for one word of two equal memories.

Registers start at zero and every input, reset included, is free.
``dprove`` runs induction over six frames.

=========  =========================================  ==============================  ======
Change     Scope                                      Result                          Time
=========  =========================================  ==============================  ======
111        ring window, shared RAM                    EQUIVALENT (7,621 latches,      110 s
                                                      51,834 AND gates)
1          ring reads the word after its index        NOT EQUIVALENT, as required     under
           (bad input)                                                                1 s
=========  =========================================  ==============================  ======

The first attempt with the whole fakeram memory in the model (40,389
latches) was stopped after 1,200 s without an answer.

Mutant 16
~~~~~~~~~

With the mutant the read register of tile macro 0 loads in every cycle. The
macro output changes only at an access, so the register differs from the
RTL's only after a write to macro 0 and until the next read. The mutant is
therefore equal to the RTL if the loader never writes macro 0 while a read of
it is still on its way through the tile window. The proof is split into that
ownership rule and an equivalence that assumes it:

1. ``tile_write_lemma``: the loader, clocked through its gate as in ``nlf``,
   writes only a buffer whose full flag is low and raises ``tile_done`` only
   for such a buffer. The full flags are modelled as set in the cycle after
   ``tile_done``, cleared at any time, and cleared by a core reset that is
   free of the loader's reset.
2. ``full_flag_lemma``: the full flags of ``nlf_sequencer`` are that model,
   with the sequencer's own release term as the clearing input. In ``nlf``
   the loader's ``tile_done`` and the core's ``tile_full`` are wired straight
   across, and both resets are copies from one synchronizer, which the model
   allows. These connections were read in the top level and are not proved.
3. ``tile_fill_lemma`` and ``tile_centre_lemma`` on ``tile_scope``, the core
   with the tile buffer and the ring windows, whose loader writes and
   ``tile_done`` pulses are free but reach only buffers that are not full
   (lemma 1). MAC lanes, requant lanes and all fakerams are cut. No layer-1
   read and no centre read, in that order, is in flight on a buffer that is
   not full.
4. Equivalence of ``tile_scope`` and its mutant (ring windows also cut), with
   macro 0 on the shared RAM and the loader writes masked as well by the
   in-flight flags of the core, which lemmas 3 allow.

The centre reads are requested by the sequencer for its output block, while
the tile window picks the buffer with its own ``centre_block``. The
centre-read lemma therefore carries helper invariants that tie the two
through the groups in flight, and the whole set is proved by induction over
two frames (ABC's ``ind -F 2``), with the base case checked by bounded model
checking over 24 cycles (``bmc3 -F 24``). A block has 4,096 output pixels in
820 groups, counted by the sequencer at issue (``out_remaining``) and by the
tile window at the centre read (``centre_remaining``). A group is in flight
from its issue to its centre read, and N below is the number of such groups:
in the next-group register, in the running step, at the last step of a
layer-3 group in MAC stages 1 to 5, and in requantization entries 0 and 1.

The helper invariants, each with the reason why it holds:

* Both counts are 1 more than a multiple of 5 and at most 4,096, since each
  starts at 4,096 and falls by 5 down to 1.
* ``centre_remaining = out_remaining + 5 N`` while both pointers are on one
  block, and ``centre_remaining + 4,100 = out_remaining + 5 N`` while the
  output pointer is one block ahead, since each issue adds a group in flight
  and each centre read takes one. A copy group counts until its first step,
  where its centre read is asked for.
* A buffer with its output or centre flag set is full, since the release
  needs both flags low.
* An output count below 4,096 keeps the output flag of its block, which
  clears only at the block's last issue.
* An output flag keeps the centre flag of its block. Both are set by
  ``tile_done``, and the last centre read comes after the last issue.
* While the output pointer is ahead, the centre block keeps its centre flag
  and has its output flag low, since ``tile_done`` never reaches a full
  buffer.
* ``step_last``, ``step_penult`` and ``step_first`` match the step counters,
  and a waiting group waits at most for the last step of the running one.
* ``since_l3`` is at most the age of each layer-3 group in flight, and at
  least 19 and 20 where a copy group waits and takes its first step. A copy
  group is picked only 18 cycles after a layer-3 group, so that two centre
  reads never fall in one cycle.
* A centre read goes to a block whose centre flag is set, which follows from
  the above.

The helpers are checked from the first core reset on, because the all-zero
start of the proof is not a state that a reset leaves. The lemma is
therefore proved for every cycle after a reset, and the chain above claims
nothing before the first one.

=========  ==========================================  ==============================  ======
Change     Scope                                       Result                          Time
=========  ==========================================  ==============================  ======
16         lemma 1, ``tile_write_lemma``               LEMMA PROVED (502 latches,      21 s
                                                       3,770 AND gates)
16         lemma 2, ``full_flag_lemma``                LEMMA PROVED (82 latches)       0 s
16         lemma 3, layer-1 reads                      LEMMA PROVED (547 latches)      7 s
16         lemma 3, centre reads with helpers          LEMMA PROVED (548 latches,      14 s
                                                       13,952 AND gates)
16         equivalence under the lemmas                EQUIVALENT (4,360 latches,      5 s
                                                       140,781 AND gates)
2          loader takes a header whatever the full     NOT EQUIVALENT, as required     3 s
           flags (bad input of lemma 1)
5          full flag never set by ``tile_done`` (bad   NOT EQUIVALENT, as required     0 s
           input of lemma 2)
4          as 5 (bad input of the layer-1 lemma)       NOT EQUIVALENT, as required     0 s
6          centre reads start in buffer 1 after a      NOT EQUIVALENT, as required     0 s
           reset (bad input of the centre lemma)
3          tile macro 0 reads the word after its       NOT EQUIVALENT, as required     0 s
           address (bad input of the equivalence)
=========  ==========================================  ==============================  ======

Change 2 now fails in 3 s against 72 s before, because the new ``tile_done``
clause of lemma 1 rises first. Change 6 fails on a helper in the cycle after
the reset. To see the lemma's own clause fail as well, a trial run checked
change 6 against the bare lemma without helpers, and it rose 5 cycles into
the run. A trial change that fails only deeper than the bounded check
(the release term of the sequencer without the centre flag) ended
UNDECIDED, because the helpers then stop being inductive. The induction
therefore did not pass that false lemma. The equivalence under the full flags
alone stays undecided (961 s, above), and is not needed.

Without the helpers the lemma was undecided (PDR stopped at its 300 s limit,
900 s in a trial run). In trial runs with the helpers, the earlier engine
(``dprove`` with PDR) was still undecided when stopped after 145 s, and
induction over one frame was undecided. Induction over two frames proved the
set in 2 s of the 14 s. A trial run of the same model in SymbiYosys
(``smtbmc`` with Yices, k-induction of depth 2) passed as well, in 3 s. The
whole-design runs of the equivalence checker were not repeated with the reset
state named.

Runs of this section
~~~~~~~~~~~~~~~~~~~~

The figures above come from ``make survivors NUM_CORES=2``, which now runs
``--prove-open 25 95 111 16 --fails-open 0 1 2 3 4 5 6 --simulate 13 --test
workload --control``. It ended with ``13 passed, 0 failed`` in 533 s.
Mutants 25, 95 and 111 kept their results (EQUIVALENT in 1 s, LEMMA PROVED
in 1 s, EQUIVALENT in 113 s), mutant 13 failed ``workload`` in the
four-state simulator at cycle 70343 while the unchanged RTL passed, and
changes 0 and 1 were rejected as before.

With 13, 16 and 111 answered, the open survivor item is closed. The
sign-off's own check still lists 13, 16 and 111 as survivors, because its
simulator folds the out-of-range index of 13 back into range and it does not
see the project's proofs. Its score stays at 90% and 90%, above the
specification's limits of 85% and 70%.

The RTL, the testbench and the vectors are unchanged by the proofs of this
section. The function bench was last run with ``signoff run signoff/nlf.toml
--only bench -j 2 --out build/signoff-bench``, which passed 13 of 13 items in
298 s before the proof of the centre-read lemma. The whole sign-off and its
mutant check were not rerun after these changes.
