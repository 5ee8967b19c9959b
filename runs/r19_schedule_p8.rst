r19: workload schedule at P = 8
===============================

The speed grade ``nlf_p8`` must filter 1080p50 with 12% margin, which leaves
at most 49,369 cycles a block at 1.41 GHz, and the MAC cycles alone take
49,050 at P = 8. The schedule was therefore run before any layout of the
speed grade. The RTL is release 1.0's, built at P = 8 through the
``NLF_LANES`` define of ``design_p8.json`` (commit 8346166), with the locked
testbench unchanged.

The run was::

   signoff run signoff/nlf_p8.toml --only design,bench,goals --out build/signoff/p8-bench

::

   PASS  design       14 of 14 items passed, 5 s
   PASS  bench        13 of 13 items passed, 297 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_lanes=8 bench_block_cycles=49050 bench_latency_cycles=49430 ... lane_cycles_per_block=3.924e+05
            latency_over_compute_cycles=430 frames_per_second_1080p=56.365
   SIGNOFF PARTIAL nlf_p8 (not signed off): 3 passed; not run: lock, coverage, ...

The ID register read ``0x4e4c0108`` in the workload run, so the build had
eight lanes. All nine runs passed and took 12.5 s together in Verilator,
against the 40 s budget (the workload run 2.0 s, the longest, ``edges``,
3.1 s).

Figures
-------

The P = 5 column is release 1.0 (run r15). The goals are those of the speed
grade's limits.

===============================  ===========  ===========  ==================
Figure                           P = 5 (r15)  P = 8 (r19)  Goal at P = 8
===============================  ===========  ===========  ==================
Lanes (ID register)              5            8            exactly 8
Cycles a block                   78,489       49,050       at most 49,369
Lane cycles a block              392,445      392,400      at most 394,960
Latency from idle (cycles)       78,839       49,430       -
Latency over compute (cycles)    439          430          at most 5,000
Frames a second, 1080p           35.2         56.37        at least 56
===============================  ===========  ===========  ==================

Frames a second are 1,410,000,000 / (cycles a block x 510), and the latency
over compute is the latency less 392,000 / P.

The block takes exactly the MAC count of the architecture, 578 x 9 + 545 x 72
+ 512 x 9 = 49,050 cycles, so the schedule adds no cycle of its own at P = 8.
No group waited on a ring port in this run, although a layer-1 group writes
8 ring-1 words in 9 cycles at P = 8. The margin to the frame-rate goal is 319 cycles a
block (0.65%), so any added stage or stall that costs a cycle in every
layer-2 group (545 a block) would miss it. The latency from idle is 49,430
cycles, 4,570 under the 54,000 (49,000 + 5,000) that its goal allows.

What was not run
----------------

Only the workload and the eight other testbench runs were made at P = 8.
Coverage, mutants and the gate-level runs were not made at P = 8, and the
schedule was not checked under back-pressure beyond what the backpressure
runs assert (their cycle counts are not goals). The cycle counts come from
the RTL and hold for any layout that keeps it.
