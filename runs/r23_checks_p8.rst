r23: project checks at P = 8
============================

Three of the project's checks read the RTL or the design file without the
speed grade's define, so under ``GRADE=p8`` they would have checked P = 5.
``make equiv`` and ``make reset_check`` now read the RTL with
``NLF_LANES=8``, and ``make idle_ratio`` reads ``design_p8.json``. The reset
check compares the whole ID word and the idle ratio check the workload's
``FIGURE lanes`` with the grade's lane count, so a build that falls back to
the default P = 5 fails there. The scan shift and Vt mix scripts had no
P = 5 figure in them: the chain count is the width of ``scan_in`` (16 at
both grades), and the chain lengths, windows and cycle counts are read from
the chain file and the workload run. ``make survivors`` stays at P = 5,
because its lemmas name P = 5 widths, and it stops with that message under
``GRADE=p8``. The runs below were made at commit 092bd33 with 4 threads or
fewer.

No final P = 8 layout exists yet. The P = 8 runs therefore used the
synthesized netlist of ``make synth GRADE=p8`` (sha256 474f56ac...) and a
placement of that same netlist, copied into the build folder. Its netlist
was written from the placed database without taps, fill and decap cells,
and holds 32,782 scan flops in 16 chains of 2,048 and 2,049 with one lockup
latch. The checks were pointed at these files with ``FINAL_NETLIST``,
``FINAL_DEF``, ``FINAL_SPEF=`` (wires estimated from placement) and
``SCAN_CHAINS``.

P = 5 unchanged
---------------

The P = 5 runs read a copy of release 1.0's build (run r15): the final
netlist, DEF and SPEF, the chain file and the synthesized netlist with its
hints. The reset check and scan shift were run before the change and after
it, and their per-check lines are identical. Vt mix, idle ratio and the
equivalence are compared with run r15.

===========  ==============================  ==============================
Check        Run r15 or before the change    After the change
===========  ==============================  ==============================
Vt mix       SLVT 4.66%, RVT 76.45%, PASS    SLVT 4.66%, RVT 76.45%, PASS
Idle ratio   10.42%, 3.009 of 28.865 mW      10.42%, 3.009 of 28.865 mW
Scan shift   34 passed, 0 failed             34 passed, 0 failed
Reset check  16 passed, 0 failed             16 passed, 0 failed
             (ID 0x4e4c0105)                 (ID 0x4e4c0105)
Equivalence  EQUIVALENT, exit 0, 32 s        EQUIVALENT, exit 0, 26 s
             (25,837 scan flops rewritten)   (25,837 scan flops rewritten)
===========  ==============================  ==============================

The idle ratio's windows were those of run r14, 159,181 to 214,828 ns
(78,487 cycles) and 270,835 to 274,379 ns (4,999 cycles).

P = 8 results
-------------

===========================  ===========================================  =======
Command (``GRADE=p8``)       Result                                       Wall
===========================  ===========================================  =======
``make reset_check``         16 passed, 0 failed, RTL and synthesized     2 s
                             netlist, ID ``0x4e4c0108`` in both
``make equiv``, synthesized  EQUIVALENT, exit 0                           34 s
``make equiv``, placed       EQUIVALENT, exit 0, 32,782 scan flops        37 s
                             rewritten
``make scan_shift``, placed  34 passed, 0 failed, both skews              110 s
``make vt_mix``, placed      SLVT 8.44%, RVT 69.73% of 114,169 cells,     -
                             PASS
``make idle_ratio``, placed  4.53%, 3.056 of 67.505 mW, PASS              881 s
===========================  ===========================================  =======

The workload run on the placed netlist read ID ``0x4e4c0108`` and passed,
and the idle ratio's windows were::

   idle_ratio: load window 117457 to 152233 ns, 49049 core_clk cycles
   idle_ratio: idle window 187365 to 190909 ns, 4999 core_clk cycles

   mW                full load       idle   idle %
   clock                32.141      0.330     1.03
   sequential           21.891      2.564    11.71
   combinational        13.473      0.162     1.20
   standard cells       67.505      3.056     4.53
   macro (left out)      8.899      1.547    17.38

The load window is one block of 49,049 cycles, as in run r19. Both window
runs annotated every one of 500,356 pins.

Bad inputs
----------

Each changed check was run once on an input that must fail:

=============  ================================================  ==========================================
Check          Input                                             Result
=============  ================================================  ==========================================
Reset check    ``--lanes 8`` without the define, so the RTL      FAIL, ``ID value: FAIL, 0x4e4c0105``,
               runs at P = 5                                     15 passed, 1 failed
Equivalence    placed P = 8 netlist with one AND2x2 (instance    FAIL, exit 2 after 819 s, no proof and
               ``_120474_``) turned into an OR2x2                no difference found
Scan shift     P = 8 chain file with positions 100 and 101 of    FAIL, chain 3 with 220 flop samples wrong
               chain 3 swapped                                   from position 100, 32 passed, 2 failed
Idle ratio     P = 5 final netlist under ``GRADE=p8``            FAIL, ``the netlist has P = 5, the grade
                                                                 8``, after the 52 s workload run
Vt mix         placed P = 8 DEF with every other RVT cell        FAIL, SLVT 43.30%, RVT 34.87%
               named SLVT
Idle ratio     windows of the P = 8 run reused under             FAIL, ``the earlier windows come from a
               ``--reuse-activity`` with the lane count 5        run at P = 8, not 5``
=============  ================================================  ==========================================

Open and not checked
--------------------

The P = 8 figures come from a placement, so none of them closes an item. The
equivalence and the scan shift ran on the placed netlist, not a routed one.
The specification counts the Vt mix on a final database that meets timing,
and the placement has none of the hold buffers or timing repair of the
later stages. The idle ratio had no clock tree, so its clock group (0.330 mW
idle) lacks the buffers that made up 2.039 mW of the 3.009 mW idle at P = 5,
and its wires were estimated from placement. Every P = 8 check must be run
again on the final layout.

The changed gate ended the equivalence as undecided after 819 s rather than
as a difference. It failed the check, as any exit but 0 does, but gave no
counterexample to find the gate by. The reuse of earlier activity
(``--reuse-activity``) now requires the lane count saved with the windows.
Only its failing case was run, and windows saved before this change can't be
reused. ``make survivors`` was not run.
