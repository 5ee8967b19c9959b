r21: broadcast paths at P = 8 fixed in the RTL
===============================================

At P = 8 the first placement (run r01) failed from the sequencer's tap
select to every lane's ``operand_q`` and from ``u_core.scale_q`` to every
requant lane, and at P = 5 the operand select was still the worst path after
run r03. Both are broadcasts: one decoded select or one parameter word in the
core drives logic in all lanes in the same cycle. Run r21 moves the decode
and the fan-out of each broadcast a stage ahead, into registers beside the
stores and in each lane, with the schedule unchanged.

The design was synthesized with the project's synthesis script and the
functional SDC, 3 threads, at P = 5 from ``rtl/`` and at P = 8 from a copy of
the top with only the default of P changed. The figures come from the
synthesis estimate (the four latest register-to-register paths and the
summary note) and from a timing of the same netlist with ideal clocks and
wires by fan-out alone, in which the nets that the estimate leaves to layout
for buffering are unbuffered. No placement was made.

Cause
-----

The latest register path of the P = 8 estimate before the change was the
operand select::

   Path from u_core.u_sequencer.stage_buf[2][0]$_SDFF_PP0_/QN
     to u_core.g_lane[0].u_mac_lane.operand_q[23]$_DFFE_PP_/D: slack 4.688
      280.021   67.6371   176.527    96  OR2x4_ASAP7_75t_SL (_167788_)

The S2 buffer and tap fields were compared in each window store to select
one of 6 or 9 rows, each row select fans out to every slot word (768 gates a
row in a ring window at P = 8), and the layer, channel and slot selects
followed before the operand register. The next two were the shift of the
requantization, one 5-bit register in the core that steers the 42-bit
shifter of every lane::

   Path from u_core.shift5_q[2]$_DFFE_PP_/QN
     to u_core.g_requant[5].u_requant_lane.result_q[2]$_DFFE_PP_/D: slack 8.336
      259.725  114.3392   169.068   175  INVx8_ASAP7_75t_SL (left to layout)

The rounding row (``round_q``, 42 bits) went from the core to the final
compressor of every lane in the same way. The multiplier M already had a
register in each lane (``multiplier_q``), loaded from ``scale_q`` with no
logic between them.

Fix
---

Commit 9f762bd registers the operand selects a cycle ahead. The sequencer
hands out the stage-1 tap, buffer, layer, channel and split, and one-hot
selects are loaded from them in every cycle: the row select in each window
store (``row_pick``, 9 bits in the tile window, 6 in each ring window), the
layer and channel select in the core (``layer_pick``, ``channel_pick``) and
the slot select and word width in every lane (``g_lane[*].slot_pick``,
``g_lane[*].wide``). The S2 operand path now starts at a select register
next to its multiplexers, and the tap decode ends a cycle earlier. The
stage-2 tap, channel and split registers of the sequencer are removed.

Commit 1dca452 gives every requant lane its own copy of S beside M. A lane
takes the whole 21-bit scale word at ``add_load`` and carries S through its
own stages (``shift2_q`` to ``shift5_q``), and the rounding row is decoded
from the lane's ``shift3_q`` in front of the last 3:2 row, which has one
full-adder level to spare. The core's shift pipeline and ``round_q`` are
removed, so ``scale_q`` reaches the lanes only as register inputs.

Every operand, weight and requantization register still loads on the same
edge with the same enable, so the cycle counts are those of the released
RTL.

Results
-------

The columns are the released RTL (commit 0b066f6), the select registers
alone (commit 9f762bd) and both changes (commit 1dca452). Slacks are in ps.

====================================  ========  ========  ========  ========  ========  =========
Figure                                P = 5     P = 5     P = 5     P = 8     P = 8     P = 8
                                      before    selects   both      before    selects   both
====================================  ========  ========  ========  ========  ========  =========
Estimate, clock (FLOW-040)            -7        -6        +1        -4        +1        -3
Estimate, worst register path         -0.2      -0.2      +4.1      +4.7      +3.4      +6.6
Estimate, operand select path         (a)       (a)       (a)       +4.7      (a)       (a)
Estimate, shift into ``result_q``     (a)       +1.0      (a)       +8.3      (a)       +10.6 (b)
Unbuffered, worst ``operand_q``       -71.7     -125.6    -140.0    -58.8     -147.3    -117.9
Unbuffered, worst ``multiplier_q``    +534.4    +533.7    +534.4    +510.6    +511.7    +511.6
Cells                                 77,722    78,993    78,372    106,300   104,626   106,184
Registers                             25,841    25,892    25,930    32,786    32,855    32,953
Area (um2)                            25,096.7  25,204.7  25,152.6  29,811.0  29,738.2  29,872.7
====================================  ========  ========  ========  ========  ========  =========

(a) not among the estimate's four latest register paths. (b) from the
lane's own ``shift5_q``, inside one lane.

The operand and shift paths leave the estimate's four latest register paths
at both lane counts. The latest paths of the P = 8 estimate after both
changes are a tile-window clock-gate enable (+6.6 ps), the MAC product from
``operand_q`` (+9.7 ps), a register-port clock-gate enable (+10.3 ps) and
the lane's own shift into ``result_q`` (+10.6 ps), which now runs inside one
lane. The estimate's clock figure at both lane counts is set by the
``out_valid`` and ``in_ready`` port paths, which this run does not touch.
The synthesis guide gives a few percent of the estimate as noise between
two netlists, so these figures show where the paths went, not a margin.
The P = 8 estimate of commit 9f762bd also shows one more broadcast, the bias
row ``u_core.bias_q`` into the product tree of every lane (+3.4 ps), which
this run leaves as it is.

The unbuffered ``operand_q`` slack got worse. Synthesis merges the ring row
select with the layer and channel selects into one gate, which then drives
119 and 133 loads with no buffer in that timing. The estimate counts those
trees as built by the layout, and placed timing is needed to judge them.

The select registers add 51 flip-flops at P = 5 and 69 at P = 8, and the
lane copies of S another 38 and 98, which is 89 and 167 in all and 0.2% of
the area. The cell count moves by synthesis noise of about 1.5% either way.
The P = 5 netlist changes, so ``nlf`` must be signed off again from the
commit that carries these changes.

Function
--------

The testbench passed all nine runs at P = 5 (``make bench``), and all nine
and the smoke run at P = 8 from a copy of the top, on commit 1dca452. The workload printed the
released cycle counts at both lane counts:

======  =================  ==================
P       Cycles a block     Latency from idle
======  =================  ==================
5       78,489             78,839
8       49,050             49,430
======  =================  ==================

``make lanes`` passed the smoke run at P = 4 and P = 10, each with the ID
register reporting its lane count.

``signoff run signoff/nlf.toml --only design,bench,coverage,mutants`` at
P = 5 on commit 1dca452 passed all four groups (SIGNOFF PARTIAL, as for
any run of some groups). The mutant draw caught 27 of 30 over all modules
and 18 of 20 in control logic, 90% and 90% as in run r15, and the survivors
are the same five mutants (13, 16, 25, 95, 111) that run r05 answers.

Open
----

* The weight word still goes from the weight store's read register to the
  ``weight_q`` of every lane in one cycle. Registers near the lanes need the
  word a cycle earlier, and the macro output is registered in the cycle
  after the read. The two ways found, a weight read issued a cycle earlier
  from the sequencer's next-step logic, or lane-group registers loaded
  straight from the macro outputs, either move the macro's address timing
  or leave the long wire with about 420 ps after the macro's 218 ps output
  delay instead of about 600 ps. Neither was made, so the weight broadcast
  of the review finding is not fixed. The placed timing of the speed grade
  is needed to tell whether this path fails and which way costs less.
* No placement, equivalence check, gate-level run or hold analysis was made
  on these netlists. The placed timing at P = 8 within 5% of the period at
  SS remains to be shown on the speed grade's floorplan.
