NLF block specification
=======================

The NLF block is the neural in-loop restoration filter of the video decoder.
It takes reconstructed 64 x 64 luma blocks, filters each with a three-layer
convolutional network and returns them in the same order, where they become
the reference for the next inter-predicted frame. Each of the four instances
in the decoder filters one 1080p50 stream. The block is built in ASAP7 as one
flat hard macro, level ``nlf``, top module ``nlf``, and is timed at 709 ps
(1.41 GHz) at the slow corner.

The size is set by the parameter ``P``, the number of pixel lanes of the MAC
array. The architecture accepts P from 4 to 10; the built design uses the
value given in `Sizing`_. The port and register behaviour seen from outside is
given in the interface document, and the findings of the design review and
their tests are in the design review table.

Function
--------

Network
~~~~~~~

Each block is filtered as a 70 x 70 tile, the block with a 3-pixel border on
every side. Three 3 x 3 convolutions without padding reduce the tile to 68 x 68,
66 x 66 and 64 x 64:

=======  ===============  ================  ==============  ==============
Layer    Input            Output            Channels        Activation
=======  ===============  ================  ==============  ==============
1        tile, 70 x 70    68 x 68           1 to 8          ReLU
2        68 x 68          66 x 66           8 to 8          ReLU
3        66 x 66          64 x 64           8 to 1          residual
=======  ===============  ================  ==============  ==============

Output position (y, x) of a layer reads input positions (y + dy, x + dx) for
the nine taps t = 3 dy + dx, dy and dx in 0 to 2. Block pixel (r, c) is tile
position (r + 3, c + 3), so output pixel (y, x) of layer 3 is the filtered
version of block pixel (y, x).

Arithmetic
~~~~~~~~~~

Every value below is an integer and the model and the RTL agree bit for bit.

* Layer 1 takes a = (pixel - 512) >> 2, an arithmetic shift, which maps 0 to
  1023 onto -128 to 127.
* Weights and activations are INT8 (-128 to 127) with no zero point.
* An accumulator is 24-bit two's complement. It starts at the channel's
  INT24 bias, adds every product and wraps on overflow, so the result is the
  exact sum taken modulo 2^24 and read as signed.
* Requantization of an accumulator ``acc`` with multiplier M (unsigned 16 bits)
  and shift S (0 to 31) is v = acc x M, then v = (v + 2^(S-1)) >> S for S > 0
  (arithmetic shift) or v unchanged for S = 0, then saturation. Layers 1 and 2
  saturate to -128..127 and then apply ReLU, so a stored activation lies in
  0..127. Layer 3 saturates to -1024..1023.
* The output pixel is clip(pixel + r, 0, 1023), where r is the requantized
  layer-3 result and pixel is the unfiltered block pixel.

The sums are:

* layer 1, channel o: bias1[o] + sum over t of a(t) w1[t][o]
* layer 2, channel o: bias2[o] + sum over t and c of h1(t, c) w2[t][c][o]
* layer 3: bias3 + sum over t and c of h2(t, c) w3[t][c]

Weight sets
~~~~~~~~~~~

The block holds four weight sets. Each has its weights, biases, multipliers
and shifts. A block uses set k, the number of thresholds T0, T1, T2 that its QP
is greater than or equal to (unsigned 8-bit compares). The set is fixed when
the block's header is accepted.

Block format
~~~~~~~~~~~~

A block travels on a valid/ready stream of 160-bit beats. It has 257 beats:
one header beat, then 256 pixel beats in raster order, four beats a 64-pixel
row. Pixel j of a pixel beat lies in bits 10 j + 9 to 10 j, so pixel 0 is the
leftmost. The header beat holds:

======  ============  ===========================================
Bits    Field         Meaning
======  ============  ===========================================
7:0     column        block column, 0 for the picture's left edge
15:8    row           block row, 0 for the picture's top edge
23:16   qp            block QP, selects the weight set
24      enable        1 filters the block, 0 passes it unchanged
159:25  (zero)        ignored on input, zero on output
======  ============  ===========================================

The output block has the same format. Its header carries bits 24:0 of the
input header and zeros above. Blocks leave in the order in which they
arrived, and ``out_last`` marks the 257th output beat.

Framing
~~~~~~~

A block ends at the beat that carries ``in_last`` or at its 257th beat,
whichever comes first.

* A short block, which ends with ``in_last`` before its 257th beat, is
  completed by repeating its last pixel beat. A block that ends on its header
  beat is completed with pixel beats of zero.
* After a 257th beat without ``in_last`` the block is complete, and every
  further beat is dropped up to and including the next beat that carries
  ``in_last``.

Either case sets STATUS.framing_error. The block is then processed as
completed, and framing recovers at the next header.

Tile borders
~~~~~~~~~~~~

The block fills tile rows and columns 3 to 66. The border is filled in this
order:

1. Top border, rows 0 to 2, columns 3 to 66: the bottom three rows (61 to
   63) of the block above, if the above neighbour is valid. Otherwise each of
   these rows copies tile row 3.
2. Left border, columns 0 to 2, rows 0 to 66: the left-column store, which
   holds tile columns 64 to 66, rows 0 to 66, of the previous block, if the
   left neighbour is valid. Otherwise each of these columns copies tile
   column 3 of its row, top border rows included.
3. Right border, columns 67 to 69, rows 0 to 66: copies of tile column 66.
4. Bottom border, rows 67 to 69, every column: copies of tile row 66.

The above neighbour of a block at column ``col`` and row ``row`` is valid when
``row`` > 0, ``col`` < 30 and the halo row store last stored column ``col``
from a block at row ``row`` - 1. The left neighbour is valid when ``col`` > 0,
``col`` < 30 and the left-column store was last written by the block at
(``col`` - 1, ``row``).

After its header, every block with ``col`` < 30 stores its rows 61 to 63 into
the halo row store at its column, sets that column's row tag to ``row`` and
writes the left-column store with its position. This holds for enable-0
blocks too. A block with ``col`` of 30 or more uses neither neighbour, writes
neither store and sets STATUS.column_error.

A core reset clears every row tag and the left store's position, so the first
blocks after it use replicated borders. The stored pixels themselves are kept.

Enable 0
~~~~~~~~

A block with enable 0 leaves unchanged: its output pixels equal its input
pixels. It still updates both halo stores, keeps its place in the output
order, and is not computed. Its copy groups take 2 cycles each, so it takes
about 2 x 4096 / P cycles after its tile is built (1,640 at P = 5 and 1,024
at P = 8). A copy group is issued only when the packer has output credits
for its pixels, and at P = 9 and 10 the 64 credits run out before they
return. A block then takes about 1,110 cycles at P = 9 and 1,050 at P = 10
(run r56).

Architecture
------------

Units and data flow
~~~~~~~~~~~~~~~~~~~

======================  =====================================================
Unit                    Job
======================  =====================================================
Halo loader             accepts the input stream, builds the tile in a tile
                        buffer, reads and writes the halo row store, keeps
                        the left-column store
Sequencer               issues groups of P output pixels of one layer, tracks
                        ring pointers, tile buffers, output credits and the
                        block's weight set, and drives the clock-gate enables
Window former           fetches each layer's windows from the tile buffer and
                        the two line-buffer rings into the layer's window
                        store, and gives each lane its operand
MAC array               P lanes of 8 MACs, a weight word broadcast to every
                        lane, and the layer-3 sum of the 8 MACs of a lane
Requant and residual    one per lane; requantizes the 8 results of a group in
                        8 cycles, applies ReLU and packs a line-buffer word,
                        or forms the residual and the output pixel
Output packer           turns P pixels a group into 16-pixel beats, emits the
                        header, returns output credits
Register port           four-phase handshake on ``cfg_clk``, synchronized into
                        ``core_clk``, where every register lives
======================  =====================================================

Groups
~~~~~~

The MAC array works on one group at a time. A group is P consecutive output
pixels of one layer in raster order; it may cross the end of a row, and the
last group of a layer in a block holds the remainder (its lane count). In
every cycle each lane multiplies one operand by the eight bytes of one weight
word.

=====  ======  ========================================  ====================
Layer  Cycles  Operand of a lane in a cycle              Weight word
=====  ======  ========================================  ====================
1      9       a at tap t                                byte o = w1[t][o]
2      72      channel c of h1 at tap t (t outer, c      byte o = w2[t][c][o]
               inner)
3      9       all 8 channels of h2 at tap t, one a MAC  byte c = w3[t][c]
=====  ======  ========================================  ====================

At P = 8 a block has 578 layer-1, 545 layer-2 and 512 layer-3 groups, or
578 x 9 + 545 x 72 + 512 x 9 = 49,050 MAC cycles. A block with enable 0 has
only copy groups, which pass P tile pixels to the packer with a residual of
zero and use no MAC.

Schedule
~~~~~~~~

Each layer issues its groups in raster order, block after block. The
sequencer issues a group in the cycle after the previous group ends when the
group is ready:

* layer 1: its block's tile buffer is full, its window is in the layer-1
  window store, and ring 1 has room for its results,
* layer 2: its window is in the layer-2 window store and ring 2 has room,
* layer 3 or copy: its window (layer 3) is fetched and the packer has credits
  for its pixels.

When more than one is ready, layer 3 goes first, then layer 2, then layer 1.
Each window store is double-buffered, so the window of the next group of a
layer is fetched while the current one runs. Each line-buffer ring is one
single-port macro, which gives one 64-bit word a cycle; a layer-2 or layer-3
window is 3 (P + 2) words, or 3 (P + 4) where the group crosses a row end, and
is fetched while a layer-2 group runs (72 cycles). Writes into a ring go first
and window reads take the other cycles. At P = 10 the layer-1 results of one
group (10 words) exceed a 9-cycle group, so consecutive layer-1 groups are
issued at least P cycles apart.

The next block's layer 1 starts while the current block's layers 2 and 3
finish, and ring positions continue across blocks, so the sustained rate is
the MAC count plus a small overhead. A layer never waits on the next block:
window fetches and readiness cover only the valid lanes of a last group.

Pipeline
~~~~~~~~

After uncertainty (21 ps), 5% OCV, skew, clock-to-output, setup and the scan
multiplexer, a stage has about 485 ps of logic with RVT scan flip-flops.

* Every SRAM output is registered next to its macro with no logic before the
  register.
* The weight word goes from its output register to one register a lane, then
  to the MACs. Window words reach each lane through a per-lane operand
  register.
* The 8 x 8 product is registered in carry-save form, and its final addition
  is merged into the accumulate as one 3:2 row ahead of the 24-bit adder. The
  accumulate is a single-cycle loop.
* At the end of a group the accumulators are copied to a result bank, so the
  next group starts at once.
* Requantization takes four stages (partial products, compression, final add
  with rounding, shift and saturation). The residual add and clip take one
  more.
* Back-pressure stops issue at the sequencer only. The packer holds credits
  for every pixel in flight, so no stall signal reaches the pipeline.

Memories
--------

All twelve macros are single-port and stand behind one wrapper each. The
wrapper gates the macro's clock with its chip enable, because the macro's
Liberty charges clock energy on every edge whether it is enabled or not, and
registers its read data. A read issued in cycle n gives its data on the
wrapper's output from cycle n + 2 until the next read.

================  =====  ====================================================
Macro             Count  Use
================  =====  ====================================================
fakeram_256x128   4      tile buffer: two buffers of two macros
fakeram_256x64    4      halo row store
fakeram_256x64    2      line-buffer rings after layer 1 and layer 2
fakeram_256x64    2      weights: sets 0 and 1, sets 2 and 3
================  =====  ====================================================

Tile buffer
~~~~~~~~~~~

A word holds 12 pixels, pixel j in bits 10 j + 9 to 10 j, bits 127:120 zero.
Tile row y has six words k = 0 to 5 covering columns 12 k to 12 k + 11;
columns 70 and 71 are zero. Even words lie in macro 0 of the buffer and odd
words in macro 1, at address 3 y + k / 2 (0 to 209), so the two words of a
window row are read in one cycle. The loader fills the buffers alternately,
and the sequencer releases a buffer when its block's last layer-1 window and
last unfiltered pixels have been read.

Halo row store
~~~~~~~~~~~~~~

The store holds three rows (block rows 61 to 63) of 1,920 pixels, 6 pixels a
word in bits 10 j + 9 to 10 j. Each block column owns 11 whole words of each
row, because the macros have no write mask. Pixel p of row k of column c is in
word 330 k + 11 c + p / 6, slot p mod 6; slots for pixels 64 and 65 hold
zero. Word A lies in macro A / 256 at address A mod 256 (990 of 1,024 words
used). Thirty row tags of 9 bits (valid and row) are registers.

Left-column store
~~~~~~~~~~~~~~~~~

A register array of 67 rows of 3 pixels (tile columns 64 to 66, rows 0 to 66
of the last stored block) with its block position and a valid bit.

Line-buffer rings
~~~~~~~~~~~~~~~~~

Ring 1 holds layer-1 results and ring 2 layer-2 results, one 64-bit word a
pixel with channel c in bits 8 c + 7 to 8 c. The n-th pixel that a layer has
produced since reset is at address n mod 256, across blocks. A layer-2
window spans at most 140 + P words of ring 1, and a layer-3 window 136 + P
words of ring 2, so the ring leaves room for the producer to run ahead.

Weights
~~~~~~~

A weight word holds 8 weights, byte k in bits 8 k + 7 to 8 k. The 90 words of
a set are:

=======  ==================  ===================
Index    Layer and order     Byte k
=======  ==================  ===================
0-8      layer 1, tap t      w1[t][k]
9-80     layer 2, 9 + 8 t    w2[t][c][k]
         + c
81-89    layer 3, 81 + t     w3[t][k]
=======  ==================  ===================

Set s lies in macro s / 2 at address 128 (s mod 2) + index.

Parameters
~~~~~~~~~~

Biases, multipliers and shifts of all four sets are registers (765 bits a
set, 3,060 in all), so blocks of different sets can overlap without extra
reads.

Registers and control
---------------------

Every register lives in ``core_clk``. The register map, access rules and
reset values are given in the interface document.

* CTRL.run enables the input. With run clear, the loader finishes the block
  that it has started and then holds ``in_ready`` low.
* STATUS.idle is run clear with no block in flight. Thresholds, parameters and
  the weight window can be written, and weights read, only while idle; any
  other such access is dropped and sets STATUS.busy_error.
* A 64-bit weight word is written as two halves. A write of WEIGHT_LO stages
  the lower half; a write of WEIGHT_HI writes the word and advances
  WEIGHT_ADDR.

Clocks, resets and crossings
----------------------------

==========  =======  ===========================================
Clock       Period   Domain
==========  =======  ===========================================
core_clk    709 ps   everything but the register-port interface
cfg_clk     5 ns     register-port interface, asynchronous
==========  =======  ===========================================

Each reset is asserted asynchronously and released through a two-stage
synchronizer in its own domain, followed by ordinary flip-flops, one for each
branch of the reset tree, whose outputs are the only resets that the logic,
the clock gates and the port qualification see (the loader has its own copy,
because the reset reaches ``in_ready`` there). Reset therefore asserts and releases on a clock edge, and
a reset that falls at any phase of the clock cannot catch SRAM controls or
gate enables half-way. The four synchronizer flip-flops are the only
asynchronous-reset flip-flops and stay out of the scan chains; every other
flip-flop resets synchronously. A reset must last at least three cycles of its
clock after it is released at the pin to take effect everywhere.

* While the core is in reset ``in_ready`` and ``out_valid`` are low, and
  while the register port is in reset ``csr_ack`` is low. The qualification
  uses the synchronizer's output, which falls at once.
* A core reset alone loses the blocks in flight, clears every register to its
  reset value (CTRL.run included), clears the halo tags and the staged lower
  half of a weight word, and keeps the contents of every SRAM. Software must
  write the thresholds and parameters again and then set CTRL.run. Until then
  ``in_ready`` stays low, which gives both stream neighbours time to abandon
  their current block and restart at a header.
* The core's request synchronizer has no reset, and a core reset clears the
  core's acknowledge only while the synchronized request is low. A request
  served before a core reset therefore completes its handshake once, and one
  that arrives during it is served after it.
* A register-port reset alone leaves the core running. A request already
  passed to the core completes there without an acknowledge.

The register port is the only crossing. The request level is synchronized
into ``core_clk`` and the acknowledge level back into ``cfg_clk``. Address,
write data and read data are held stable by the four-phase protocol and are
taken as qualified data.

Clock gating and idle power
---------------------------

Every unit sits behind one instantiated clock gate at the top of its clock
subtree, and synthesis infers enable gates below it. The domain's distributed
reset is ORed into every instantiated gate's enable, so that gated units see
their synchronous reset. In idle (clocks running, no block pending, port
quiet, with CTRL.run set or clear) only the sequencer's state, the
synchronizers, the register port's handshake, the loader's sleep registers
and the gate enables are clocked. Idle standard-cell power must be
at most 15% of full load, both from the workload's activity at the typical
corner.

No input port reaches a gate enable within the cycle, because such a path
starts at the port's input delay and ends at a gate high in the clock tree.
The loader's gate opens on the registered ``in_ready`` or the loader's busy
flag, so the loader is clocked in every cycle in which a beat can be taken.
To keep it from clocking while CTRL.run is set and the source has nothing
to send, the loader sleeps after 16 cycles in which no beat was offered and
its busy flag was low. The sleep lowers the framer's ready term, so
``in_ready`` falls and the gate shuts one cycle later. A register on the
free-running ``core_clk`` takes ``in_valid`` as its D input alone, and its
output ends the sleep, so the gate opens and ``in_ready`` rises with no
input on an enable path. The first beat after a sleep is therefore taken 2
cycles after ``in_valid`` rises. Throughput and the block latency, which is
counted from the first accepted beat, are unchanged. A beat offered in the
cycle in which the sleep starts is taken as usual. The
framer's port registers (the beat, ``in_last`` and the beat's role) and the
packer's output data registers are left ungated, and ``in_valid`` and
``out_ready`` select hold or load at their inputs. The framer copies its port
entry into the spill register on registered terms alone, in every cycle in
which the entry stays queued and the spill is free, and a copy that no
capture follows is never read. ``make port_gate_check`` reads the
synthesized netlist and fails where an input other than the clocks reaches
the enable pin (ENA) of a clock-gate cell through logic, or an input other
than ``scan_en`` reaches its test pin (SE).

Test
----

Full scan, 16 chains balanced within one flip-flop, with ``scan_en`` as the
shift enable and the clock gates' test enable. In ``shift`` both clocks are
driven at 10 ns in phase. Chains are ordered along the leaves of the clock
tree. A chain that passes from ``core_clk`` to ``cfg_clk`` flip-flops does so
once, behind a lockup latch, and no chain ends on a synchronizer's first
stage. The scan ports stand in the RTL with ``scan_out`` tied low, and the
chains are stitched after global placement and again after the clock tree.

RTL freeze
----------

The RTL is frozen at commit 7ebfa76, after the placement runs r01 to r03 and
the first routed run r04 had called for their changes. A later change to
``rtl/`` needs a reason from a report, a review finding or a failing test,
recorded in ``runs/``. The outline in `Floorplan`_ is fixed with it.

The review finding DR15 then changed ``rtl/`` for the speed grade
``nlf_p8``: the operand selects are registered a cycle ahead in the windows
and lanes, and each requant lane keeps its own scale and shift (run r21).
The speed grade's RTL is frozen at commit 1dca452, which holds these changes
and which the first full pass of the speed grade built and took through a
whole sign-off (run r26). The same RTL is that of ``nlf`` from then on. Its
netlist at P = 5 is changed by these registers, so ``nlf`` at this RTL is
signed off apart from release 1.0.1 (run r27). The same rule holds for later
changes.

Two later reports changed ``rtl/`` for both grades. The loader's clock gate
opens on registered terms and the loader sleeps while no beat is offered
(DR35 and DR36, run r48). The register port's address, write-enable and data
registers load only when a request is first sampled (DR39, run r55). The RTL
is frozen at commit 9b6f120, from which both grades are laid out in run r55.

Sizing
------

P was set from the first synthesis of the whole RTL with the project's
script, to come nearest 80,000 placed cells (runs r01 and r02):

=====  =================  =========  =============
P      Synthesized cells  Registers  Placed cells
=====  =================  =========  =============
4      66,943             23,209     -
5      75,722             25,534     81,733
6      84,572             27,731     -
8      101,537            32,203     109,955
=====  =================  =========  =============

The built design uses P = 5. A sustained stream then takes 78,489 cycles a
block (limit 394,960 / P = 78,992) and one block from idle 78,839 cycles
(limit 392,000 / P + 5,000 = 83,400). The MAC count alone is 925 x 9 +
872 x 72 + 820 x 9 = 78,489 cycles, so the schedule has no bubble in the
steady state. At P = 5 the block no longer keeps up with 1080p50 (55,294
cycles a block); the throughput limit scales with P as the architecture
accepts.

Floorplan
---------

The outline was sized from the synthesized area at 62% utilization and a
1.5:1 core, with every flip-flop counted at the area of its scan twin, and is
fixed since RTL freeze:

===================  =======================================  ==============
Item                 Size                                     Area
===================  =======================================  ==============
Die                  258.93 x 173.34 um                       44,883 um2
Core                 256.77 x 171.18 um (634 rows of 4,755    43,954 um2
                     sites), 1.08 um (four rows) inside the
                     die
Synthesized cells    15,973 um2 with scan flops               61.9% with the
and macros           11,236 um2 for the 12 macros             macros
===================  =======================================  ==============

Macros are never rotated. Every fakeram pin lies on the macro's left edge on
M4, so a macro faces its pins east as MY or west as R0, and every pin edge
looks onto at least 10 um (tile) or 7 um (256x64) of open core:

* the four tile macros in a row along the south edge, 10.8 um off the west
  edge. Buffer 0 (macros 0 and 1) faces east and buffer 1 (macros 2 and 3)
  faces west, around a 25.92 um band where the tile window stands. Macros 1
  and 2 open onto the band, and macros 0 and 3 onto 10.8 um channels of their
  own.
* along the north edge, 10.8 um off the west edge, the four halo-row macros,
  then the two line-buffer rings, then the two weight macros above the centre
  of the MAC array, in face-to-face pairs (MY on the left, R0 on the right)
  around 7.02 um pin channels.

The window former's tile part is called the tile window here (module
``nlf_tile_window``). It reads all 512 data outputs of the tile macros every
cycle,
and the only horizontal layer over a macro is M6. In the first layout the
tile macros stood in two face-to-face pairs with the window east of the row,
so every read bus left its channel eastward over one to three macros, and
global routing was left with 222 gcell edges over capacity over the east
macro (run r04). With the window between the buffers, no read bus crosses
more than one macro (run r07).

The band is sized for vertical tracks. The read pins of macros 1 and 2 take
the lowest 37 um of their edges, and the slot select that shifts the 24 read
pixels onto the window slots runs north-south above them. At 21.6 um the south
part of the band needed 108% of the M3, M5 and M7 tracks that global routing
counts, and one or two gcell edges there ended over capacity, depending on the
clock tree (run r13). At 25.92 um the tightest area needs 93% and global
routing ends without overflow.

The plan had the rings east of the weights. They follow the halo-row macros
instead, over the ring windows that read them every cycle, because in the
planned order the north macro row ended about 23 um from the east edge, too
little for the 120 north pins. Each macro stands on a row edge where its pins
fall on M4 tracks. Rows are cut 2.16 um beside and 1.08 um above and below
every macro.

The logic runs west to east: input registers and halo loader, the tile
window between the tile buffers, the ring windows under the rings, the P lanes with their requant units, and the output packer against the east
edge. Pins are spread in bus order: ``in_`` on the west edge (M4), ``out_`` on
the east edge (M4), and clocks, resets, ``csr_`` and ``scan_`` on the north
edge east of the macro row (M5).

Signals route on M1 to M7. The grid has M1 and M2 rails, 0.12 um M5 straps and
0.288 um M6 straps every 10.8 um, 0.544 um M7 straps every 10.8 um, and 1.6 um
M8 and M9 straps every 25 um and 14.4 um, so that every 16 um bump pad on the
50 um bump grid covers a whole M9 strap of each rail. M7 to M9 are doubled over
the MAC array and the tile macros. The macros' M4 supply pins are reached by
M5 straps every 2.16 um over each macro.

Spare cells
-----------

Spare cells are placed in both grades, so that a later functional fix can
be made in the metal layers alone. They stand in clusters on a regular grid
over the core, and every cluster holds one cell of each kind below, all in
RVT, the design's base flavour:

======  ==========  ====================  ================================
Kind    Cell        Inputs                Use in a fix
======  ==========  ====================  ================================
inv     INVx2       A                     inverter
buf     BUFx2       A                     buffer or delay
nand2   NAND2x1     A, B                  two-input NAND
nor2    NOR2x1      A, B                  two-input NOR
xor2    XOR2x1      A, B                  two-input XOR, or XNOR with inv
aoi22   AOI22x1     A1, A2, B1, B2        AND-OR-invert
oai22   OAI22x1     A1, A2, B1, B2        OR-AND-invert
sdfh    SDFHx1      CLK, D, SE, SI        register, the design's scan flop
tiehi   TIEHIx1     -                     constant 1
tielo   TIELOx1     -                     ties the cluster's inputs
======  ==========  ====================  ================================

The kit has no multiplexer cell, so none is included. The two-input gates,
AOI22 and OAI22 are the x1 size, the smallest that the flow lets its repair
steps use, since it bars the xp and x1p sizes. The inverter is the x2 size,
to drive the longer wire that a fix may need, and BUFx2 is the smallest
buffer. A cluster takes 4.54 um of
row (1.22 um2), set out in two rows of at most 2.65 um.

Every input of a spare cell, the flop's CLK, D, SE and SI included, is tied
to the tie-low cell of its own cluster, and every output is left open. The
spare flops therefore lie on no clock net, in no scan chain and on no timed
path. The gates, the tie cells and the tie nets are set dont_touch, so that
no repair step resizes, removes or uses them. The flops are not set
dont_touch, because the clock tree builder stops on a dont_touch flop. Cells
are named ``spare_<cluster>_<kind>`` and tie nets
``spare_<cluster>_tielo_net``, where the cluster ``x<column>y<row>`` counts
grid columns from the west and rows from the south, both from 0.

Every register of the core must lie within 30 um of a full cluster. The
distance is taken from the register's centre to the centre of the farthest
cell of the cluster, so that a fix finds each kind within that reach.
Registers are every flip-flop and latch that is not a spare.

The grid has the fewest columns and rows whose pitch stays within 30 um in
each direction, and a cluster stands at the centre of each grid cell. A
register in open core is then at most half a diagonal of a grid cell from a
grid point. The rest of the 30 um covers the cluster's own width and its
moves in legalization:

=========  ==================  =======  ================  ========  =============
Grade      Core                Grid     Pitch             Clusters  Half diagonal
=========  ==================  =======  ================  ========  =============
nlf        256.77 x 171.18 um  9 x 6    28.53 x 28.53 um  54        20.17 um
nlf_p8     280.26 x 186.84 um  10 x 7   28.03 x 26.69 um  70        19.35 um
=========  ==================  =======  ================  ========  =============

The columns are the core's width over 30 um rounded up (256.77 / 30 gives
9), and the rows its height over 30 um rounded up (171.18 / 30 gives 6).

Macros and their halos are obstacles. Where the cluster's two rows would not
lie wholly on placement rows at its grid point, which happens over a macro
and its halo, the cluster moves to the nearest place that does, searched in
steps of one site and two rows up to one pitch away. The half-diagonal
bound does not hold for a moved cluster, so a register beside a macro can
lie farther from its cluster than one in open core. The spare report
(``make spare_report``) measures every register and fails above 30 um. In
run r51 the farthest register was 21.15 um from a full cluster in ``nlf``
and 27.73 um in ``nlf_p8``, in the pin channel between the two weight
macros, where the nearest cluster was moved east off weight macro 1. In
run r54 the farthest were 21.09 um and 26.79 um.

The clusters are added after the first global placement, once the scan
chains are stitched, and the detailed placement legalizes them with the
rest. The spare cells add 54 flops to ``nlf`` and 70 to ``nlf_p8``, outside
the register counts of `Sizing`_.

Clock tree
----------

Both clocks enter on the north edge on M5, east of the macro row:
``core_clk`` at (241.74, 173.30) um and ``cfg_clk`` at (204.78, 173.30) um.
The tree is built from BUFx12f, BUFx16f and BUFx8 cells (L threshold) after
placement, and every register and SRAM clock pin of ``core_clk`` is 8 to 10
cell levels below its pin.

The ``core_clk`` tree has two levels of gating. The first level holds 131
gates at cell levels 4 to 9: the instantiated unit gates (``u_loader_gate``,
``u_core.u_mac_gate`` and the others), the SRAM gates and the inferred gates
that hang directly from the tree. The second level holds 3,024 inferred
enable gates at cell levels 7 and 8.
Each SRAM has a gate of its own (``u_macro_gate``)
for its clock pin, and a second gate for its read registers. The halo-row
SRAMs sit one level lower, under ``u_loader_gate``.

After the tree is built, two changes are made to it:

* Ten BUFx8 cells are chained at the ``cfg_clk`` pin, so that its mean
  latency meets that of ``core_clk``. In shift both clocks are driven in
  phase, and every path between them is then checked for hold.
* The clock gate of each SRAM is fed by a buffer of its own, which is moved
  up its branch until the macro's clock arrives at least 40 ps before its
  registers at the fast corner. Hold into the macros (50 ps) is then met
  without most of the hold buffers, at the cost of setup slack into the
  macros, which has ample margin. The buffer never climbs past another
  clock gate, so the four halo-row SRAMs, whose gates hang below
  ``u_loader_gate``, keep their place in the tree.

Latency and skew at the registers, as given by ``make clock_report`` on the
layout of run r08 (the mean of early and late arrival at each register,
SRAMs not included):

==========  ======  ============  =========  ========
Clock       Corner  Latency       Mean       Skew
==========  ======  ============  =========  ========
core_clk    SS      283.9-308.2   297.7 ps   24.3 ps
core_clk    FF      170.5-189.8   180.0 ps   19.3 ps
cfg_clk     SS      308.5-309.8   309.2 ps   1.4 ps
cfg_clk     FF      180.9-182.2   181.6 ps   1.3 ps
==========  ======  ============  =========  ========

On the same layout the SRAM clock pins arrive 52 to 97 ps (tile, ring and
weight SRAMs) before the registers that launch into them at SS, and the
halo-row SRAMs 11 to 19 ps after them. The worst setup slack into a macro is
140 ps and out of one 382 ps, over every corner.

Revisions to the architecture
-----------------------------

The RTL and the floorplan depart from the plan in these points, each for the
reason given:

* Every window store is double-buffered (the layer-1 store holds three
  windows) rather than streaming a layer-2 window while its group runs. A
  ring word is fetched as soon as the producing layer has written it, in
  window order, in cycles without a ring write. Waiting for a whole window
  left the fetch starved by layer-1 writes and gave bubbles of 20 to 30
  cycles before most layer-2 groups. The cost is about 2,300 flip-flops a
  store at P = 5.
* A layer-3 group reads its unfiltered pixels from the tile buffer 15 cycles
  after issue, in step with its residual, rather than before issue. A copy
  group reads them at issue, and is issued only when no layer-3 group was
  issued in the last 18 cycles, so that the two never meet on the tile port.
* A copy group takes 2 cycles, or longer where it waits for output credits
  (P = 9 and 10), so an enable-0 block takes the time given in `Enable 0`_
  after its tile is built.
* Consecutive layer-1 groups stay at least P cycles apart at P = 10 (DR7).
  At P = 10 the ring-1 port is then full of layer-1 writes and the sustained
  rate misses the limit by about 1.4%; P = 4 to 9 meet it.
* The tile macros do not stand in face-to-face pairs. Buffer 0 faces east
  and buffer 1 west, around the band of the tile window, so that the 512
  read outputs reach the window over at most one macro (see `Floorplan`_).
