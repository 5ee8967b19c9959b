NLF integration
===============

``nlf`` is a flat hard macro in ASAP7 that filters 64 x 64 luma blocks with
P = 5 pixel lanes at 709 ps (1.41 GHz) at the slow corner. You place it as one
block with its streams on the west and east edges, feed both rails on its M9
straps, balance your clock tree against its insertion delay, and load its
weights and parameters through the register port before you set CTRL.run.
The speed grade ``nlf_p8`` is the same block at P = 8 in a larger outline,
and `Speed grade nlf_p8`_ gives what differs for it.

These notes describe the layouts of release 1.2, which are the release 1.1
layouts after an ECO (runs r41 and r42). Release 1.2 is commit a224b6f (tag
``v1.2``, runs r46 and r47), and release 1.1 is commit 10d157b (tag
``v1.1``). The ECO swapped cells to a slower
Vt and put a buffer beside the ``scan_en`` pin, and kept the outline, the
pins, the clock tree and the place of every other cell. The pin tables,
keep-outs, grid and clock arrivals below were read from the release 1.1
layouts, that of run r28 for ``nlf`` and that of run r30 for ``nlf_p8``
(run r37), and hold for the ECO: ``make integration`` on the ECO of each grade
gave the same clock arrival at every corner to 0.1 ps (runs r41, r42). The power,
current and drop tables below are those of release 1.1, and `ECO layouts`_
gives the figures that the ECO changed. Figures name the run that made them.
The outline, pins and grid of ``nlf`` are those of release 1.0.1, whose notes
stand at commit 500b0bf (tag ``v1.0.1``). Run r14 read the earlier layout of
run r12 for the figures marked r14.

Release 1.3 layouts
-------------------

The 1.3 layouts of both grades carry the register port's fix of DR39 and
are signed off (runs r58 and r59), but not released. They keep the outline,
the pins, their order and the port list of release 1.2: their abstracts
equal the released ones byte for byte (``make lef_compare``). The rest of
these notes still describes release 1.2 where it gives no 1.3 figure. For
the top, these points change:

* Every data input, ``scan_en`` included, drives one buffer beside its pin,
  and the net from the pin is left as placed (``make port_buffer_check``).
* The block holds spare cells (`Spare cells`_).
* ``in_ready`` is low after CTRL.run until a beat is offered: raise
  ``in_valid`` without waiting for ``in_ready``, and the first beat after a
  quiet spell is taken two cycles later (`Reset and bring-up`_).
* The master of the register port must hold ``csr_req`` low while
  ``cfg_rst_n`` is low. An access raised before the reset is performed as
  raised, or not at all.
* The clock trees are new. Balance your tree against these arrivals, from
  ``make integration`` on the layouts of runs r58 and r59, taken as in
  `Clocks`_:

==========  =========  ======  =====  =====  =====  =====
Grade       Clock      Corner  Min    Mean   Max    Skew
==========  =========  ======  =====  =====  =====  =====
``nlf``     core_clk   SS      288.8  301.8  317.1  28.3
``nlf``     core_clk   TT      213.2  224.3  237.6  24.5
``nlf``     core_clk   FF      170.8  181.9  192.8  22.0
``nlf``     cfg_clk    SS      295.7  297.3  298.8  3.1
``nlf``     cfg_clk    TT      216.8  218.8  220.4  3.6
``nlf``     cfg_clk    FF      171.9  174.2  176.0  4.1
``nlf_p8``  core_clk   SS      319.1  332.6  348.3  29.2
``nlf_p8``  core_clk   TT      240.0  249.2  262.0  22.1
``nlf_p8``  core_clk   FF      195.2  203.4  215.2  20.0
``nlf_p8``  cfg_clk    SS      334.2  336.0  337.0  2.9
``nlf_p8``  cfg_clk    TT      246.0  247.7  248.8  2.8
``nlf_p8``  cfg_clk    FF      195.5  197.3  198.5  3.1
==========  =========  ======  =====  =====  =====  =====

Times are in ps, over the registers (25,847 and 32,870 on core_clk, 89 on
cfg_clk).

Hold at the input pins, from ``make views_readback`` on the layouts of runs
r58 and r59: the data inputs in the flat layout under the hand-off SDC, and
``scan_en`` in the shift mode with ``scan_en`` free, under the hand-off SDC
(the views agree within 0.9 ps):

======  ==============  ================  ================  ==================
Corner  ``nlf`` data    ``nlf`` scan_en   ``nlf_p8`` data   ``nlf_p8`` scan_en
======  ==============  ================  ================  ==================
SS      +40.2 ps        -4.9 ps           +42.8 ps          +34.7 ps
TT      +18.9 ps        -8.0 ps           +20.1 ps          +17.7 ps
FF      +9.7 ps         -11.4 ps          +10.9 ps          +4.5 ps
======  ==============  ================  ================  ==================

The functional and shift modes give the same data input hold. Your top must
keep each input's hold at the block's pins within these margins. The
hand-off SDC's minimum input delay is 0, so a negative figure is the hold
that your top must add: in ``nlf``, ``scan_en`` must change at least 11.4 ps
after the ``core_clk`` edge at the pin at FF.

ECO layouts
-----------

============================  ======================  ====================  ======================  ====================
Figure                        nlf, release 1.1        nlf, ECO (r41)        nlf_p8, release 1.1     nlf_p8, ECO (r44)
============================  ======================  ====================  ======================  ====================
Cells swapped to a slower Vt  -                       20,010                -                       26,913
Port buffer                   none                    scan_en               none                    scan_en
Cell leakage at TT            220.9 uW                86.5 uW               322.3 uW                135.8 uW
Cell leakage at SS            1572.5 uW               715.0 uW              2270.3 uW               1080.2 uW
SLVT / LVT / RVT share        11.20 / 19.65 / 69.15%  2.87 / 7.15 / 89.98%  11.46 / 19.32 / 69.22%  3.21 / 7.04 / 89.75%
Power at TT, load window      67.05 mW                66.27 mW              83.97 mW                82.87 mW
Static drop, VDD / VSS        1.62 / 1.68%            1.59 / 1.65%          2.07 / 2.38%            2.04 / 2.35%
scan_en hold at the pin, SS   -41.8 ps                -25.7 ps              -                       -30.8 ps
============================  ======================  ====================  ======================  ====================

The cell leakage is the Liberty leakage of the standard cells (``make
leakage``). The leakage in the power figures holds the SRAMs' too. The
current is the power at 0.7 V.

Outline and pins
----------------

The die is 258.93 x 173.34 um (44,883 um2) and the core lies 1.08 um inside
it. Every signal pin touches the die edge. The streams use M4 pins of 0.084 x
0.024 um on the west and east edges, and the clocks, resets, register port and
scan use M5 pins of 0.024 x 0.084 um on the north edge. Nothing is placed on
the south edge. ``make integration`` prints the pin table below from the final
DEF, followed by the clock arrival at each corner (see `Clocks`_). Run r37
printed it from the layout of run r28, and it equals that of run r15.

============  ======  =====  =========  ========  ==========
Port          Edge    Layer  From (um)  To (um)   Bits
============  ======  =====  =========  ========  ==========
in_data       west    M4     1.596      171.756   0 to 159
in_valid      west    M4     85.644     85.644    -
in_ready      west    M4     86.652     86.652    -
in_last       west    M4     87.708     87.708    -
cfg_clk       north   M5     206.940    206.940   -
cfg_rst_n     north   M5     207.324    207.324   -
csr_ack       north   M5     207.756    207.756   -
csr_addr      north   M5     208.188    214.428   0 to 15
csr_rdata     north   M5     214.860    227.772   0 to 31
csr_req       north   M5     228.204    228.204   -
csr_wdata     north   M5     228.636    241.548   0 to 31
csr_we        north   M5     241.980    241.980   -
core_clk      north   M5     242.364    242.364   -
core_rst_n    north   M5     242.796    242.796   -
scan_en       north   M5     243.228    243.228   -
scan_in       north   M5     243.612    249.900   0 to 15
scan_out      north   M5     250.284    256.572   0 to 15
out_data      east    M4     1.596      171.756   0 to 159
out_valid     east    M4     85.644     85.644    -
out_ready     east    M4     86.652     86.652    -
out_last      east    M4     87.708     87.708    -
============  ======  =====  =========  ========  ==========

Offsets run along the edge from the south-west corner, as y on the west and
east edges and as x on the north edge. Every bus is in bit order, with the
first bit of the Bits column at the From offset. The data buses step 1.056 um
a bit, bits 0 to 79 below the three stream control pins and bits 80 to 159
above them. The north pins step 0.384 or 0.432 um.

The block routes signals on M1 to M7 and its power grid on M1 to M9 across
the whole outline, so you must route no top-level wire over it on any layer
up to M9. Reach each pin from outside the die edge on the pin's own layer.
The SRAM macros inside carry halos of their own, which lie within the outline
and need nothing from you.

Power
-----

The grid inside the block has M1 and M2 rails under every cell row and
straps of each rail on M5, M6 and M7 every 10.8 um. Above them lie the
straps that the top connects to:

=====  ===========  ======  ======================  =====================
Layer  Direction    Width   Pitch                   Straps a rail
=====  ===========  ======  ======================  =====================
M8     horizontal   1.6 um  25.0 um, 12.5 um below  12
                            y = 129.6 um
M9     vertical     1.6 um  14.4 um, 7.2 um from    33, the supply pins
                            x = 11.9 to 236.3 um
=====  ===========  ======  ======================  =====================

The M9 straps run from y = 1.07 to 172.27 um and are the pins of both rails
(VSS straps centred from x = 3.08 um, VDD from x = 6.28 um). The abstract in
``views/nlf.lef`` also gives the M8 straps as pins, which stop 4.4 um inside
the west and east edges. The doubled
pitches lie over the tile buffers, the MAC array and everything below the
north macro row, and M7 is doubled over the same span as M9.

The static drop was computed with bumps at a 50 um pitch on each rail, the
VSS grid offset by half a pitch in x and y, and 16 um pads that feed every M9
strap of their rail lying wholly under them (20 VDD and 15 VSS bumps). At a
14.4 um pitch any 16 um window covers a whole M9 strap of each rail, so the
bumps can fall anywhere on the block. If your bump pitch is coarser or your
pads smaller, the drop must be computed again.

The power of the block is taken from the sustained workload window at the
typical corner, which is the load window of the testbench's workload run
(78,487 cycles from 159.18 us, one block at the sustained rate, run r28). At P
= 5 the block never catches up with a 1080p50 stream, so while a stream is
decoded it runs at this load all the time, and this window gives both the
typical and the worst load. While no stream is decoded the block is idle
(clocks running, no block pending, register port quiet).

===========================================  ===============  ===
Figure                                       Value            Run
===========================================  ===============  ===
Power, sustained window                      67.1 mW          r28
Current at 0.7 V, same window                95.8 mA          r28
Cell power, same window                      29.4 mW          r28
SRAM power by the SRAM Liberty, same window  7.9 mW           r28
Idle power, cells                            3.17 mW (10.8%)  r28
Idle power, SRAMs by the SRAM Liberty        1.55 mW          r28
Idle current at 0.7 V                        6.7 mA           r28
Static drop of the block, VDD                1.62% (11.3 mV)  r28
Static drop of the block, VSS                1.68% (11.8 mV)  r28
Share of the 3% limit left, VDD              1.38% (9.7 mV)   r28
Share of the 3% limit left, VSS              1.32% (9.2 mV)   r28
===========================================  ===============  ===

The sign-off figure of 67.1 mW holds 37.9 mW for the SRAMs above the cell
power of the same window, where the SRAM Liberty with the window's activity
gives 7.9 mW. Both rest on typical-only SRAM models, so they are estimates,
and you should size your grid for the larger figure (95.8 mA). The cell power
is that of ``make idle_ratio``, which also gives the idle figures. The static
drop takes the SRAM currents as 2.0 mW a 256 x 64 macro and 3.5 mW a
256 x 128 macro, the specification's figures. The drop of the top adds to
that of the block, so your grid and bumps may take at most the share that is
left on each rail.

Clocks
------

Both clocks enter on the north edge. In the functional mode core_clk runs at
709 ps and cfg_clk at 5 ns, asynchronous to each other. You must balance your
tree against the insertion delay of the block, which is the mean clock arrival
at its registers. The table gives the arrival from the clock pin, as the mean
of early and late arrival at each clock pin with the 5% OCV derates. Each
corner was timed alone, on the final netlist and its extracted parasitics,
with the functional constraints and propagated clocks (run r37, on the layout
of run r28).

==========  =========  ======  =====  =====  =====  =====  =====
Clock       Pins       Corner  Min    Mean   Max    Skew   Run
==========  =========  ======  =====  =====  =====  =====  =====
core_clk    registers  SS      272.0  287.4  300.9  28.8   r37
core_clk    registers  TT      203.2  213.2  226.0  22.8   r37
core_clk    registers  FF      164.4  173.0  185.2  20.8   r37
core_clk    SRAMs      SS      208.7  251.1  312.9  104.2  r37
core_clk    SRAMs      TT      151.4  184.5  231.3  80.0   r37
core_clk    SRAMs      FF      119.7  148.2  187.1  67.4   r37
cfg_clk     registers  SS      302.2  304.1  309.8  7.6    r37
cfg_clk     registers  TT      221.7  223.4  227.8  6.1    r37
cfg_clk     registers  FF      175.5  177.2  181.0  5.5    r37
==========  =========  ======  =====  =====  =====  =====  =====

Times are in ps. core_clk reaches 25,841 registers and 12 SRAM clock pins,
and cfg_clk 89 registers. The times count from the clock pin driven by a
BUFx4_ASAP7_75t_R, as in the constraints, whose delay is included. Each
clock pin drives one buffer, a BUFx12f for core_clk and a BUFx8 for cfg_clk
(run r37). On the layout of run r12 these loaded the pins with 2.3 to 2.9 fF
and 0.9 to 1.1 fF with their wires at TT, and the edge reached them 7.9 to
9.4 ps and 5.9 to 6.9 ps after the pin (run r14). The SRAM clock pins
arrive early on purpose against the registers that launch into them (the
tile, ring and weight SRAMs), or late (the halo-row SRAMs), to meet hold
into the macros. They do not concern the top. Sign-off in run r28 read a
latency of 290.3 ps for core_clk and 303.4 ps for cfg_clk at SS, with
10.1 ps of skew between the port registers of core_clk. Its latency is the
mean over the port registers alone.

The port budgets count from the mean register arrival, so your registers that
talk to the block must be clocked at that arrival at each corner. Every budget
is the time outside the block from that clock edge, at the slow corner. The
hold budget is 0 ps outside for every port.

====================================  ========  =======================================  =========
Ports                                 Clock     Outside (max)                            Direction
====================================  ========  =======================================  =========
in_valid, in_last, in_data            core_clk  285 ps                                   in
in_ready                              core_clk  285 ps                                   out
out_valid, out_last, out_data         core_clk  355 ps                                   out
out_ready                             core_clk  355 ps                                   in
csr_req, csr_we, csr_addr, csr_wdata  cfg_clk   2,250 ps                                 in
csr_ack, csr_rdata                    cfg_clk   2,250 ps                                 out
scan_en, scan_in                      core_clk  283.6 ps (40%)                           in
scan_out                              core_clk  283.6 ps (40%)                           out
core_rst_n                            -         283.6 ps to the first register, no hold  in
cfg_rst_n                             -         2,000 ps to the first register, no hold  in
====================================  ========  =======================================  =========

Chain 15 ends on a ``cfg_clk`` flop, so in the functional mode
``scan_out[15]`` also falls under the register-port crossing bound, which
ignores clock latency. The hand-off SDC of each corner gives the port a bound
of its own for it (``set_max_delay -ignore_clock_latency`` of 395.5 ps from
``cfg_clk`` at SS on the layout of run r28), and gives every budget of this
table as a number against the clock at the block's pin.

The budgets assume a BUFx4_ASAP7_75t_R driving each input and a load of
4 fF on each output (10 fF on ``out_valid``, ``out_last`` and ``out_data``).
The uncertainty inside the block is 21 ps for setup on core_clk, 150 ps on
cfg_clk and 8 ps for hold on both. In the shift mode both clocks run at 10 ns
and every port has 4,000 ps (40%) outside.

Reset and bring-up
------------------

Both resets are active low. Each is asserted asynchronously and released
through a two-stage synchronizer in its own clock domain. Hold each reset low
for at least three cycles of its own clock, with that clock running, so that
it reaches every branch of its reset tree.
While the core is in reset ``in_ready`` and ``out_valid`` are low, and while
the register port is in reset ``csr_ack`` is low. Bring the block up in this
order:

1. Start both clocks, assert core_rst_n and cfg_rst_n, and release them.
2. Read ID (0x0000). It returns 0x4E4C0105 at P = 5.
3. Write the four weight sets. Write WEIGHT_ADDR with the set and the first
   index, then for each word WEIGHT_LO (bits 31:0) and WEIGHT_HI (bits
   63:32). The write of WEIGHT_HI stores the word and adds 1 to WEIGHT_ADDR.
   A set has 90 words.
4. Write THRESH0 to THRESH2 and the bias, multiplier and shift registers of
   every set.
5. Set CTRL.run. ``in_ready`` stays low until you do, and then until the
   source offers its first beat, which is taken 2 cycles after ``in_valid``
   rises. The source must not wait for ``in_ready`` before it raises
   ``in_valid``, because the loader sleeps while no beat is offered.

Thresholds, parameters and weights can be written only while STATUS.idle
is 1, which needs CTRL.run clear and no block in flight. A write at any other
time is dropped and sets STATUS.busy_error. To reload weights, clear CTRL.run
and wait for STATUS.idle. The loader finishes the block it has begun first.
While it drops the extra beats of a long block, STATUS.idle falls for
single cycles, and a write in such a cycle is refused, so read
STATUS.busy_error after the writes.

Each reset can also be used alone:

==============================  ===============================================
Reset                           Effect
==============================  ===============================================
core_rst_n alone                The blocks in flight are lost, ``in_ready`` and
                                ``out_valid`` fall at once, and every register
                                returns to its reset value, CTRL.run included.
                                The halo tags are cleared, so the next blocks
                                use replicated borders. The weights stay in
                                their SRAMs. You must write the thresholds and
                                parameters again and set CTRL.run, and both
                                stream neighbours must restart at a header.
core_rst_n during a handshake   A request served before the reset is
                                acknowledged once, and one raised during it is
                                served after it.
cfg_rst_n alone                 The streams are not affected. ``csr_ack``
                                falls at once, and an access already passed to
                                the core completes there without an
                                acknowledge.
==============================  ===============================================

Test
----

The block has full scan in 16 chains. They are stitched by placement after
the first global placement and stitched again after the clock tree, so that
the flops under one clock net follow each other. In the shift mode ``scan_en`` is high, every scan flop takes
its scan input and every clock gate is open. Drive both clock pins in phase
from one tester clock at 10 ns.

=======  ======  ================  ==========
Chains   Flops   Clock             Output
=======  ======  ================  ==========
0 to 5   1,621   core_clk          inverted
6 to 14  1,620   core_clk          true
15       1,620   core_clk, then    true
                 cfg_clk
=======  ======  ================  ==========

The scan flops (SDFHx1) shift through their inverting output, so a chain
with an odd number of flops delivers the complement of the bit that you
shifted in. Chain 15 takes the 87 scan flops of cfg_clk at its end and passes
into them through one lockup latch (``scan_lockup_15``, DLLx1_ASAP7_75t_R),
which is clocked from the core_clk flop ahead of it and holds its data
through the high phase of the clock. The four synchronizer flops with an
asynchronous reset are not in any chain, and no chain ends on the first stage
of a synchronizer. The scan ports are timed in the functional mode with the
budgets above and in the shift mode with 40% of 10 ns. The chains and their
order are written by the flow next to the final netlist. The chain lengths
were counted in run r37, and the scan shift simulation of the final netlist
passed through every chain in run r28.

Spare cells
-----------

The 1.3 layouts hold spare cells, so that a functional fix
can be made in the metal layers alone, without a new placement. They stand in
clusters on a grid over the core, 54 clusters in ``nlf`` (9 x 6, at a pitch
of 28.53 um) and 70 in ``nlf_p8`` (10 x 7, at 28.03 x 26.69 um). A cluster
whose grid point falls on a macro or its halo stands at the nearest place on
the rows beside it. Every cluster holds one each of INVx2, BUFx2, NAND2x1,
NOR2x1, XOR2x1, AOI22x1, OAI22x1, SDFHx1 and TIEHIx1, all RVT, and a TIELOx1
that holds every input of the cluster low. The outputs are open. The spare
flops are on no clock net and in no scan chain. The cells are named
``spare_<cluster>_<kind>``, such as ``spare_x3y2_nand2``, and the
specification's section on spare cells gives the composition, the grid and
the 30 um reach that every register must meet.

``make spare_report`` (``GRADE=p8`` for the speed grade) reads the final DEF
and writes ``doc/spares_nlf.rst`` or ``doc/spares_nlf_p8.rst``, which list
every cluster with its centre and the registers nearest to it, and every
spare cell with its place. It fails if a cluster lacks a kind or if a
register lies more than 30 um from a full cluster. The distance runs from the
register's centre to the farthest cell of the cluster. On the layouts of run
r58 the farthest register lies 20.93 um from a full cluster in ``nlf`` and
28.16 um in ``nlf_p8``, where it stands at the north edge between the two
weight macros, whose grid points moved off the macros to either side.

To use spare cells in a metal-only fix, work on the final database as the
ECO stage of the README does:

#. Choose the cluster nearest the logic to be changed from the report.
#. Take the dont_touch off each spare cell that you use
   (``unset_dont_touch``), and disconnect from the cluster's tie net
   (``spare_<cluster>_tielo_net``) only the inputs that the fix drives.
   Unused inputs stay tied low.
#. Connect the inputs and the output to the nets of the fix. The constant 1
   of ``tiehi`` and the constant 0 of the tie net can be used as they are.
#. For a spare flop, connect CLK to a leaf net of the clock tree that already
   clocks registers of the same clock and enable near the cluster, and keep
   SE and SI on the tie net. The scan shift check then finds a scan flop
   outside every chain and fails, so either stitch the flop into the nearest
   chain through its SI pin and the chain file, or record why it stays out.
#. Destroy the wires of every net whose pins changed
   (``odb::dbWire_destroy``), route them incrementally
   (``global_route -start_incremental`` and ``-end_incremental``, then
   ``detailed_route``), and write the GDS. No cell moves, so the layers
   below M1 are unchanged.
#. Time the result at every corner, run the equivalence check against the
   changed RTL, and give the new netlist to the scan shift simulation.

The spare cells add no load to any functional net. They were never used in
a fix, so no step of this procedure has been run on the block.

Performance
-----------

A 1080p luma frame of 1920 x 1080 pixels holds 30 columns and 17 rows of
64 x 64 blocks, the bottom row partial, which makes 510 blocks. 1080p50 then
needs 25,500 blocks a second, which is 55,294 cycles a block at 1.41 GHz.

=====================================  =============  =========================
Figure                                 Value          Source
=====================================  =============  =========================
Cycles a block, sustained, P = 5       78,489         r28 workload run
Latency of one block from idle         78,839 cycles  r28 workload run
Blocks a second, one instance          17,964         78,489 cycles at 1.41 GHz
1080p frames a second, one instance    35.2           510 blocks a frame
1080p frames a second, four instances  140.9          four streams
Share of 1080p50, one instance         70.4%          35.2 of 50 frames
=====================================  =============  =========================

One instance at P = 5 therefore does not keep up with 1080p50. The schedule
takes about 392,445 / P cycles a block (five times 78,489), so at P = 7 a
block would take about 56,064 cycles, still 1.4% short. The architecture
keeps up from P = 8, where a block has 578 x 9 + 545 x 72 + 512 x 9 =
49,050 MAC cycles. The figure at P = 7 is scaled from the built design and
is an estimate. P = 8 is built as the speed grade, whose workload run gives
exactly that count.

Hand-off views
--------------

``make views FLOW_BUILD=build/eco`` writes the views of the ECO's layout.
The LEF abstract, which is that of release 1.1, and the Liberty views of the
functional and shift modes at SS, TT and FF are committed under ``views/``.
The GDS, the netlist, the SPEF and an SDC for each mode at each corner stay
in the build folder. ``views/README.rst`` tells how you derate the timing
views and how the reset arcs and the hand-off SDCs fit together. The SRAM
cells in the GDS are empty because the PDK has no SRAM layout, so you must
merge an SRAM layout at the top before you run DRC or LVS there.

``make views_sdc_compare`` shows that each hand-off SDC times every port of
the flat layout as the project SDC does, within 0.5 ps. On the ECO's layout
it found no difference in the 446 ports of either mode at any corner, for
either grade. ``make views_readback`` compares the timing views with the flat
layout, in both modes with ``scan_en`` held as the SDCs hold it, and fails
where a port differs by more than 5 ps. The bounds of both resets and of
``scan_out[15]`` are judged on a wrapper that instantiates the view as your
top does, and the ``scan_en`` arcs are read back with ``scan_en`` free. On
the ECO's layout it passes for ``nlf`` with the largest port difference
0.7 ps, the bounded ports within 0.1 ps and ``scan_en`` within 0.1 ps (run
r41), and for ``nlf_p8`` with 1.0 ps, 0.4 ps and 0.4 ps (run r42).

What was not checked
--------------------

These points hold for the views and the figures above:

* The SRAM Liberty is a typical view used at every corner with a 10% derate.
  The SRAM timing in the Liberty views, the SRAM power and the SRAM currents
  of the static drop are therefore estimates.
* The clock arrival at TT and FF uses the parasitics that the flow extracted
  once, not an extraction for each corner. It also assumes the BUFx4 driver
  of the constraints at each clock pin, so a different driver in your tree
  moves it by the difference in that first stage.
* The current was derived at 0.7 V from the typical corner only. No current
  at the slow or fast corner and no dynamic drop or electromigration check
  was made.
* The static drop was computed with the bump grid above only. A top with
  another grid was not analysed.
* No top-level placement, routing, DRC, LVS or antenna check was made with
  these views.
* The hand-off SDCs were compared with the project SDC on the flat netlist
  only, and the timing views were read back in OpenROAD only.
* The ``scan_en`` hold check at the block reads -25.7 ps at SS against a
  ``-min`` delay of 0, in the view and in the flat layout alike (run r41), so
  ``scan_en`` must change at least that long after the clock edge at the
  block. Sign-off holds ``scan_en`` in both modes and never judges it.

Speed grade nlf_p8
------------------

``nlf_p8`` is the same RTL built with P = 8 lanes (``GRADE=p8``), at the
same clocks and with the same constraints, and it keeps up with a 1080p50
stream. Everything above holds for it except what this section gives. Its
figures come from the release 1.1 build of run r30, and run r37 read its pin
table and clock arrivals with ``make integration GRADE=p8``. `ECO layouts`_
gives the figures that the ECO of run r42 changed.

Outline and pins of nlf_p8
~~~~~~~~~~~~~~~~~~~~~~~~~~

The die is 282.42 x 189.00 um (53,377 um2) and the core, 280.26 x 186.84 um,
lies 1.08 um inside it. The pins have the shapes, edges, layers and order of
``nlf`` at the offsets below. The data buses step 1.104 or 1.152 um a bit,
bits 0 to 79 below the three stream control pins and bits 80 to 159 above
them, and the north pins step 0.48 or 0.528 um.

============  ======  =====  =========  ========  ==========
Port          Edge    Layer  From (um)  To (um)   Bits
============  ======  =====  =========  ========  ==========
in_data       west    M4     1.644      187.356   0 to 159
in_valid      west    M4     93.372     93.372    -
in_ready      west    M4     94.524     94.524    -
in_last       west    M4     95.628     95.628    -
cfg_clk       north   M5     222.732    222.732   -
cfg_rst_n     north   M5     223.212    223.212   -
csr_ack       north   M5     223.692    223.692   -
csr_addr      north   M5     224.172    231.372   0 to 15
csr_rdata     north   M5     231.852    246.780   0 to 31
csr_req       north   M5     247.260    247.260   -
csr_wdata     north   M5     247.740    262.668   0 to 31
csr_we        north   M5     263.148    263.148   -
core_clk      north   M5     263.628    263.628   -
core_rst_n    north   M5     264.108    264.108   -
scan_en       north   M5     264.588    264.588   -
scan_in       north   M5     265.116    272.316   0 to 15
scan_out      north   M5     272.796    279.996   0 to 15
out_data      east    M4     1.644      187.356   0 to 159
out_valid     east    M4     93.372     93.372    -
out_ready     east    M4     94.524     94.524    -
out_last      east    M4     95.628     95.628    -
============  ======  =====  =========  ========  ==========

As in ``nlf``, the block routes signals on M1 to M7 and its grid on M1 to M9
across the whole outline, so you route no top-level wire over it on any
layer up to M9.

Power of nlf_p8
~~~~~~~~~~~~~~~

The grid adds two M5 strap pairs, east of the ring and weight macros of the
north row (x = 136.9 and 220.1 um), and the straps that the top connects to
are these:

=====  ===========  ======  ===========================  =====================
Layer  Direction    Width   Pitch                        Straps a rail
=====  ===========  ======  ===========================  =====================
M8     horizontal   1.6 um  12.5 um up to y = 156.3 um,  14
                            then 25.0 um
M9     vertical     1.6 um  14.4 um, 7.2 um from         37, the supply pins
                            x = 17.5 to 265.5 um
=====  ===========  ======  ===========================  =====================

The M9 straps run from y = 1.07 to 187.93 um (VSS centred from x = 3.08 um,
VDD from x = 6.28 um). The static drop was computed with the bump grid of
``nlf`` (50 um pitch on each rail, VSS offset by half a pitch, 16 um pads),
here with 24 VDD and 15 VSS bumps.

The load window of the workload run is 49,049 cycles from 117.46 us. At
P = 8 a 1080p50 stream keeps the block busy for 88.7% of the time (50 of
56.4 frames a second), so this window is the worst load, and the average
while a stream is decoded lies between it and the idle figures.

===========================================  ===============  ===
Figure                                       Value            Run
===========================================  ===============  ===
Power, sustained window                      84.0 mW          r30
Current at 0.7 V, same window                120.0 mA         r30
Cell power, same window                      45.5 mW          r30
SRAM power by the SRAM Liberty, same window  8.9 mW           r30
Idle power, cells                            3.45 mW (7.6%)   r30
Idle power, SRAMs by the SRAM Liberty        1.55 mW          r30
Idle current at 0.7 V                        7.1 mA           r30
Static drop of the block, VDD                2.07% (14.5 mV)  r30
Static drop of the block, VSS                2.38% (16.7 mV)  r30
Share of the 3% limit left, VDD              0.93% (6.5 mV)   r30
Share of the 3% limit left, VSS              0.62% (4.3 mV)   r30
===========================================  ===============  ===

The sign-off figure of 84.0 mW holds 38.9 mW for the SRAMs, so the same
caution holds as for ``nlf``, and you should size your grid for 120.0 mA.
The worst drop of both rails lies at the east edge of the core (VSS at
280.26, 45.9 um, and VDD at a lane 3 register at 278.45, 119.61 um), and it
leaves your grid and bumps 0.62% of the limit on VSS, less than half of what
``nlf`` leaves.

Clocks of nlf_p8
~~~~~~~~~~~~~~~~

===========  =========  ======  =====  =====  =====  =====  =====
Clock        Pins       Corner  Min    Mean   Max    Skew   Run
===========  =========  ======  =====  =====  =====  =====  =====
core_clk     registers  SS      316.9  334.3  352.7  35.8   r37
core_clk     registers  TT      238.0  251.3  266.0  28.0   r37
core_clk     registers  FF      194.5  205.7  218.4  23.9   r37
core_clk     SRAMs      SS      236.1  282.6  347.2  111.1  r37
core_clk     SRAMs      TT      174.2  210.4  260.9  86.7   r37
core_clk     SRAMs      FF      139.3  170.2  213.7  74.5   r37
cfg_clk      registers  SS      343.3  344.1  344.5  1.2    r37
cfg_clk      registers  TT      252.9  253.4  253.9  1.1    r37
cfg_clk      registers  FF      201.1  201.8  202.4  1.4    r37
===========  =========  ======  =====  =====  =====  =====  =====

The times are in ps and are taken as for ``nlf``. core_clk reaches 32,864
registers and 12 SRAM clock pins, and cfg_clk 89 registers. Each clock pin
drives one buffer, a BUFx12f for core_clk and a BUFx8 for cfg_clk (run r37).
Sign-off in run r30 read a latency of 335.3 ps for core_clk and 343.7 ps for
cfg_clk at SS, with 9.9 ps of skew between the port registers of core_clk.
The insertion delay is about 47 ps longer than that of ``nlf`` at SS, so a
top that can take either grade must balance its tree for the one it holds.

The port budgets of `Clocks`_ hold unchanged, since the constraints are the
same, and they count from this grade's own mean register arrival. The
hand-off SDCs ``sdc/nlf_p8_MODE_CORNER.sdc`` state them as numbers against
the block's clock port, and bound ``scan_out[15]`` at 346.7 ps from
``cfg_clk`` at SS (395.5 ps for ``nlf``), as ``make views GRADE=p8`` wrote
them from the layout of run r30.

Bring-up and test of nlf_p8
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block is brought up as ``nlf`` is, and ID (0x0000) returns 0x4E4C0108 at
P = 8 (the reset check of run r30). It has full scan in 16 chains with the
same structure:

=======  ======  ================  ==========
Chains   Flops   Clock             Output
=======  ======  ================  ==========
0 to 4   2,060   core_clk          true
5 to 14  2,059   core_clk          inverted
15       2,059   core_clk, then    inverted
                 cfg_clk
=======  ======  ================  ==========

Chain 15 ends on the 87 scan flops of cfg_clk behind the lockup latch
``scan_lockup_15``, as in ``nlf``. The chain lengths were counted in run r37,
and the scan shift simulation of the final netlist passed through every
chain in run r30.

Performance of nlf_p8
~~~~~~~~~~~~~~~~~~~~~

=====================================  =============  =========================
Figure                                 Value          Source
=====================================  =============  =========================
Cycles a block, sustained, P = 8       49,050         r30 workload run
Latency of one block from idle         49,430 cycles  r30 workload run
Blocks a second, one instance          28,746         49,050 cycles at 1.41 GHz
1080p frames a second, one instance    56.4           510 blocks a frame
Share of 1080p50, one instance         112.7%         56.4 of 50 frames
=====================================  =============  =========================

The specification's limits at P = 8 are 49,370 cycles a block sustained and
54,000 cycles of latency from idle.

What was not checked for nlf_p8
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* The speed grade's views are named ``nlf_p8`` (run r33) and written from
  the ECO's layout. Their read-back passes, every port within 1.0 ps, the
  bounded ports within 0.4 ps and ``scan_en`` within 0.4 ps (run r42). On the
  views of release 1.1 the ``scan_en`` setup arc read 6.6 ps pessimistic at
  SS (run r40), which the ECO's port buffer removed. The ``scan_en`` hold
  check at the block reads -30.8 ps at SS against a ``-min`` delay of 0.
* The SRAM timing, power and currents are estimates, for the reasons given
  for ``nlf``. The current was derived at the typical corner only, and no
  dynamic drop or electromigration check was made.
* The clock arrival at TT and FF uses the flow's one extraction and assumes
  the BUFx4 driver of the constraints, as for ``nlf``.
* The static drop was computed with the bump grid above only.
* No top-level placement, routing, DRC, LVS or antenna check was made.
* The sign-off mutant check passed at 90% of all mutants and 80% of those in
  control logic, above its bars. ``make survivors GRADE=p8`` proves its seven
  survivors equal under lemmas written for P = 8 (run r35).
