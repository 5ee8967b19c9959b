r35: surviving mutants of the speed grade
=========================================

The sign-off mutant check of run r30 passed the speed grade ``nlf_p8`` at
90% of the general draw and 80% of the control draw, against 90% and 90%
for ``nlf`` in run r28. It listed seven survivors. ``make survivors`` now
runs for ``GRADE=p8`` with lemmas and scopes written for P = 8, and it
answers all seven by proof. The RTL, the testbench and the vectors are
unchanged.

Survivors
---------

The survivors were read from ``mutants.csv`` of run r30 and compared with
that of run r28 by their change, because each grade's draw numbers its
mutants on its own.

======  =======  ================================================  ==============================
P = 8   Draw     Change                                            P = 5, run r28
======  =======  ================================================  ==============================
16      all      read register of tile macro 0 loaded in every     survivor 16
                 cycle (``nlf_sram_256x128.sv:41``)
17      all      bit 3 of ``count - 4'd1`` inverted as the write   caught as 17 (``resets``)
                 queue drains (``nlf_write_queue.sv:66``)
25      all      ``pick_copy`` stuck at 0 for ``next_count``       survivor 25
                 (``nlf_sequencer.sv:336``)
90      control  ``stage_valid[3]`` stuck at 0 in                  caught as 90 (``resets``)
                 ``pixel_enable`` (``nlf_tile_window.sv:607``)
94      control  ``u_ring2.column[3]`` stuck at 0 where a fill     proved equal by the check,
                 ends (``nlf_ring_window.sv:145``)                 as 93
95      control  ``phase == PHASE_TOP`` stuck at 1 in              survivor 95
                 ``take_top`` (``nlf_loader.sv:501``)
112     control  ``u_ring1.read_go`` stuck at 1 in ``ram_ce``      survivor 111
                 (``nlf_ring_window.sv:225``)
======  =======  ================================================  ==============================

Mutant 13 of P = 5 (the layer-1 bias index past the vector) was not drawn at
P = 8. Two control survivors are new at P = 8: 90, whose change the check
caught at P = 5, and 94, whose change it proved equal at P = 5 and left
without an answer at P = 8.

Why 17 and 90 survive at P = 8
------------------------------

With mutant 17 the queue's count steps from c to (c - 1) XOR 8. Two such
steps from an even count give c - 2, and the odd count between them is never
0, so an even count drains in exactly c cycles, as in the RTL. At P = 5 a
group of 5 drains for many more cycles and ``resets`` fails. At P = 8 every
layer-1 group holds 8 pixels (4,624 = 578 x 8) and every layer-2 group 8 or
4 (4,356 = 544 x 8 + 4), so every load into the queue is even.

Mutant 90 leaves the pixel clock closed in a cycle with ``stage_valid[3]``
alone, the cycle in which a centre group loads its second segment, the
pixels past a row end. At P = 8 a centre row of 64 pixels holds 8 whole
groups, so no group has a second segment.

Proofs
------

Each proof runs in Yosys (``read_slang``, miter, AIGER) and ABC as in run
r05. The speed grade's scopes pass ``P = 8`` to the module or wrapper, and
the lemmas that name lane widths or counts take P as a parameter.

=======  =============================================  ===========================================
Mutant   Scope                                          Argument
=======  =============================================  ===========================================
25       ``nlf_sequencer``                              equivalence, as at P = 5
95       ``nlf_loader``, lemma ``take_top_lemma``       no P in the loader, as at P = 5
112      ring 1, shared RAM                             equivalence, as mutant 111 at P = 5
94       ring 2, shared RAM                             equivalence, mutant bit set in ring 2 only
90       ``pixel_scope``: tile window with its store    equivalence from a reset in the first
         and pixel gates                                cycle
17       ``window_count_lemma``, ``ring_count_lemma``   the heads of the tile window and ring 1
                                                        are even
17       ``queue_count_lemma``: sequencer with even     every queue load is even
         heads
17       ``queue_scope``: queue with even loads         equivalence
16       the five scopes of run r05 at P = 8            lemmas, then equivalence under them
=======  =============================================  ===========================================

The chain of 17 rests on connections in ``nlf_core`` that were read and not
proved: ``l1_head_count`` and ``l2_head_count`` come from the tile window and
ring 1, and the queue loads ``queue_count`` under ``queue_load`` and reads
``load_count`` nowhere else. The queue's data clock is tied to the core
clock in its scope, since its words load only under ``load``, the enable of
their gate. The proof of 90 starts in reset, with the registers that have
no reset at zero on both sides, and claims nothing before the first core
reset. The reset matters: from an all-zero start the centre count is 0 and
every lane of a group falls in the second segment. The proof was not run
from that start.

Each new proof was seen to fail on a bad input:

======  ==============================================  ==============================================
Change  Bad input                                       Proof that must fail
======  ==============================================  ==============================================
7       layer-1 windows of 7 pixels                     ``window_count_lemma``
8       ring windows of 7 pixels                        ``ring_count_lemma``
9       layer-1 counts made odd by the sequencer        ``queue_count_lemma``
10      mutant 17 with odd load counts allowed          queue equivalence
11      mutant 90 at P = 5                              ``pixel_scope`` equivalence
12      bit 0 of the ring 2 column cleared at each      ring 2 equivalence
        step
======  ==============================================  ==============================================

Changes 0 to 6 are the bad inputs of run r05, run on the P = 8 scopes.

Clock gates and arrays
----------------------

The first proof of 90 gave EQUIVALENT, and so did change 11, which had to
fail. The pass that turns each clock gate into an enable
(``gates_as_enables.py``) had seen 0 flops behind the pixel gate: the pixel
and window stores are arrays, which stayed memories through the pass and
kept their write ports on the free clock. The elaboration now maps arrays
to flops before the pass, and the pass fails on any memory left. Change 11
then failed as it should. The same fault left three of the loader's arrays on the
free clock in ``tile_write_lemma`` (61 flop cells behind the loader gate
before, 64 after, and 3,770 AND gates before, 4,544 after), and the layer-1
and pixel stores in the tile scope of mutant 16 (0 flop cells behind their
gates before, 1 each after). Every P = 5 proof passed again on
the corrected models.

Runs
----

``make survivors GRADE=p8 NUM_CORES=1`` at commit 854e2b4, with ``make
survivors NUM_CORES=3`` beside it::

   survivors: mutant 112: open proof of nlf_ring_window: EQUIVALENT, 9931 latches, 65528 AND gates, 299 s
   survivors: mutant 17: open proof of queue_scope: EQUIVALENT, 1042 latches, 5599 AND gates, 1 s
   survivors: mutant 90: open proof of pixel_scope: EQUIVALENT, 2850 latches, 62204 AND gates, 1 s
   survivors: mutant 11: open proof of pixel_scope: NOT EQUIVALENT, 2274 latches, 48430 AND gates, 2 s
   20 passed, 0 failed

The run took 23 min 25 s, most of it in the three ring proofs.

=======  ==========================================  ==================================  ======
Mutant   Proof                                       Result                              Time
=======  ==========================================  ==================================  ======
25       sequencer                                   EQUIVALENT (527 latches)            0 s
95       loader lemma                                LEMMA PROVED (494 latches)          1 s
112      ring 1, shared RAM                          EQUIVALENT (9,931 latches,          299 s
                                                     65,528 AND gates)
17       window count lemma                          LEMMA PROVED (66 latches)           0 s
17       ring 1 count lemma                          LEMMA PROVED (118 latches)          0 s
17       queue count lemma                           LEMMA PROVED (156 latches)          0 s
17       queue with even loads                       EQUIVALENT (1,042 latches)          1 s
90       tile window and gates, from reset           EQUIVALENT (2,850 latches,          1 s
                                                     62,204 AND gates)
94       ring 2, shared RAM                          EQUIVALENT (9,931 latches)          179 s
16       ``tile_write_lemma``                        LEMMA PROVED (502 latches)          12 s
16       ``full_flag_lemma``                         LEMMA PROVED (82 latches)           0 s
16       layer-1 reads                               LEMMA PROVED (547 latches)          4 s
16       centre reads with helpers, P = 8            LEMMA PROVED (548 latches)          5 s
16       equivalence under the lemmas                EQUIVALENT (4,911 latches,          3 s
                                                     161,999 AND gates)
0 to 6   bad inputs of run r05                       NOT EQUIVALENT, each                0 to 4 s
7 to 11  bad inputs of 17 and 90                     NOT EQUIVALENT, each                0 to 3 s
12       bad input of 94                             NOT EQUIVALENT                      44 s
=======  ==========================================  ==================================  ======

``make survivors`` for ``nlf`` gave the same verdicts as before the change,
13 passed and 0 failed:

=====================================  ==========================  ==========================
Proof (P = 5)                          5e44e93                     854e2b4
=====================================  ==========================  ==========================
111, ring 1                            EQUIVALENT, 140 s           EQUIVALENT, 145 s
16, ``tile_write_lemma``               PROVED, 3,770 AND, 20 s     PROVED, 4,544 AND, 12 s
16, centre reads with helpers          PROVED, 13 s                PROVED, 13 s
16, equivalence under the lemmas       EQUIVALENT, 139,948 AND     EQUIVALENT, 145,552 AND
Changes 0 to 6                         NOT EQUIVALENT              NOT EQUIVALENT
Whole run                              13 passed, 8 min 58 s       13 passed, 8 min 54 s
=====================================  ==========================  ==========================

What stays open
---------------

The sign-off's own check will still list the seven survivors, because it
does not see the project's proofs. Its figures stay at 90% and 80%, above
the specification's limits of 85% and 70%.

A first bad input for the ring 2 proof cleared bit 3 of the column as it
steps, the bit of mutant 94. ABC searched 10 frames in 398 s and ended
UNDECIDED, since that change is first wrong after eight reads of a fill. It
was replaced by bit 0, which fails in 56 s. A false proof in the ring scopes
whose difference lies deeper than that search would also end UNDECIDED,
which counts as a fail.

The four-state bench runs of ``make survivors`` take P = 5 only, and the run
script stops if they are asked for at P = 8. The whole sign-off and its
mutant check were not rerun.
