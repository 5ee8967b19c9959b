NLF interface
=============

This document gives everything that is seen at the ports of ``nlf``: the
pins, the two streams, the register port, the registers and what happens when
requests meet. You can verify the block from it alone.

Ports
-----

==============  ====  =====  ========  =====  ===============================================
Port            Dir   Width  Clock     Edge   Function
==============  ====  =====  ========  =====  ===============================================
core_clk        in    1      -         north  core clock, 709 ps
cfg_clk         in    1      -         north  register-port clock, 5 ns, asynchronous
core_rst_n      in    1      async     north  core reset, active low
cfg_rst_n       in    1      async     north  register-port reset, active low
in_valid        in    1      core_clk  west   input beat valid
in_ready        out   1      core_clk  west   input beat accepted
in_data         in    160    core_clk  west   header or 16 pixels of 10 bits
in_last         in    1      core_clk  west   last beat of a block
out_valid       out   1      core_clk  east   output beat valid
out_ready       in    1      core_clk  east   output beat accepted
out_data        out   160    core_clk  east   header or 16 pixels
out_last        out   1      core_clk  east   last beat of a block
csr_req         in    1      cfg_clk   north  four-phase request
csr_we          in    1      cfg_clk   north  1 for a write
csr_addr        in    16     cfg_clk   north  word address
csr_wdata       in    32     cfg_clk   north  write data
csr_ack         out   1      cfg_clk   north  four-phase acknowledge
csr_rdata       out   32     cfg_clk   north  read data, valid while csr_ack is high
scan_en         in    1      -         north  scan shift enable and clock-gate test enable
scan_in         in    16     core_clk  north  chain inputs
scan_out        out   16     core_clk  north  chain outputs
==============  ====  =====  ========  =====  ===============================================

Every data port is registered at the edge of the block. The only logic
between a port and its register is the reset qualification of ``in_ready``,
``out_valid`` and ``csr_ack``, and the hold selects that ``in_valid`` drives on
the input registers and ``out_ready`` on the output registers.

Streams
-------

Both streams transfer a beat at a rising edge of ``core_clk`` where valid and
ready are both high. ``in_ready`` does not depend on ``in_valid`` in the same
cycle, and ``out_valid`` does not depend on ``out_ready``. Once ``out_valid``
is high, the block holds ``out_valid``, ``out_data`` and ``out_last`` until
the beat is taken. The block format, framing rules and the tile borders are
given in the specification.

* ``in_ready`` is low while CTRL.run is clear and no block is partly
  accepted, while the loader sleeps, and in the loader's pauses below.
* The source must raise ``in_valid`` without waiting for ``in_ready``, and
  hold the beat until it is taken. After 16 cycles without an offered beat
  and with nothing left to do, the loader sleeps and ``in_ready`` falls,
  even with CTRL.run set. With no beat offered, it sleeps 29 to 31 cycles
  after beat 257 of a block. A short block is padded first, so the loader
  sleeps up to 343 cycles after the block's last beat (a block that ends on
  its header, with the block above in the halo row store). A dropped beat
  delays the sleep to at least 18 cycles after it. ``in_ready`` falls only
  after a cycle in which ``in_valid`` was low, so it never falls under a
  beat that is waiting.
* A beat offered to the sleeping loader is taken 2 cycles after
  ``in_valid`` rises. The loader takes at most one beat a cycle. It pauses
  after a header, while it reads or writes the halo row store and while it
  writes the tile's border rows. While the other tile buffer still holds a
  block, it takes one beat every other cycle. A block of 257 beats offered
  back to back is taken in 285 to 564 cycles, from its header to its last
  beat, or in 270 to 528 cycles at column 30 or more (run r56).
* Output blocks leave in the order in which their headers were accepted, one
  header beat and 256 pixel beats each, with ``out_last`` on the pixel beat
  256.
* A block with enable 0 between filtered blocks keeps its place in that order.

Register port
-------------

A transfer is a four-phase handshake on ``cfg_clk``:

1. The master sets ``csr_addr``, ``csr_we`` and, for a write, ``csr_wdata``,
   then raises ``csr_req``.
2. The block performs the access in ``core_clk`` and raises ``csr_ack``; for
   a read, ``csr_rdata`` is valid from the same edge.
3. The master lowers ``csr_req``.
4. The block lowers ``csr_ack``; the next request may follow.

Address, write enable and data must stay stable while ``csr_req`` or
``csr_ack`` is high. ``csr_rdata`` holds the last read's data until the next
read completes or ``cfg_rst_n`` clears it to 0.

The master is reset with the port and must hold ``csr_req`` low while
``cfg_rst_n`` is low. ``csr_addr``, ``csr_we`` and ``csr_wdata`` are then
free. An access raised before the reset is performed as raised, or not at
all.

Registers
---------

Addresses are word addresses. Unlisted addresses read 0 and ignore writes.

=============  ===============  ======  =====================================  ===========
Address        Name             Access  Fields                                 Reset
=============  ===============  ======  =====================================  ===========
0x0000         ID               RO      31:16 0x4E4C, 15:8 version 1, 7:0 P    0x4E4C01pp
0x0001         CTRL             RW      0 run                                  0
0x0002         STATUS           RO/W1C  0 idle, 1 busy (RO); 8 framing_error,  0x00000001
                                        9 column_error, 10 busy_error (W1C)
0x0003         BLOCK_COUNT      RO      31:0 blocks sent since reset           0
0x0004         THRESH0          RW*     7:0 T0                                 0
0x0005         THRESH1          RW*     7:0 T1                                 0
0x0006         THRESH2          RW*     7:0 T2                                 0
0x0008         WEIGHT_ADDR      RW*     8:0 address (8:7 set, 6:0 index)       0
0x0009         WEIGHT_LO        RW*     write: stage bits 31:0 of the word,    0
                                        which stay until the next WEIGHT_LO
                                        write or a core reset; read: bits
                                        31:0 of the stored word
0x000A         WEIGHT_HI        RW*     write: bits 63:32, writes the word     0
                                        and adds 1 to WEIGHT_ADDR, modulo
                                        512; read: bits 63:32 of the stored
                                        word
0x0100+0x40s   L1_BIAS[s][o]    RW*     23:0 bias, at offset o (0 to 7)        0
0x0108+0x40s   L1_SCALE[s][o]   RW*     15:0 M, 20:16 S                        0
0x0110+0x40s   L2_BIAS[s][o]    RW*     23:0 bias                              0
0x0118+0x40s   L2_SCALE[s][o]   RW*     15:0 M, 20:16 S                        0
0x0120+0x40s   L3_BIAS[s]       RW*     23:0 bias                              0
0x0121+0x40s   L3_SCALE[s]      RW*     15:0 M, 20:16 S                        0
=============  ===============  ======  =====================================  ===========

``s`` is the weight set (0 to 3) and ``o`` the output channel. Fields read
back as written, with unused bits zero. The stored word at WEIGHT_ADDR is the
SRAM's; indices 90 to 127 of a set are stored but never used.

RW* registers are configuration: a write is performed only while
STATUS.idle is 1, and a read of WEIGHT_LO or WEIGHT_HI only while STATUS.idle
is 1. Otherwise a write is dropped, a weight read returns 0, and
STATUS.busy_error is set. Other reads of RW* registers are always performed.

STATUS
~~~~~~

* idle is 1 while CTRL.run is 0 and no block is in flight. A block is in
  flight from the acceptance of its header until the cycle after its last
  output beat is taken. While the loader drops the extra beats of a long
  block, idle is 0 for 1 cycle after each dropped beat is taken, and for 1
  cycle each time the loader wakes for such a beat or sleeps after it.
* busy is 1 from the cycle after a header is accepted until that block's last
  output beat is taken, for any block.
* framing_error is set by a short or long block, 2 cycles after the beat
  that shows the error is taken (in_last before beat 257, or beat 257
  without in_last). column_error is set by a block with column 30 or more,
  6 cycles after its header is taken, or later while the loader still
  builds the tile of the block before, and always before that block's last
  output beat. busy_error is set by a refused access. Each stays set until
  written with 1.

BLOCK_COUNT adds 1 when a block's last output beat is taken, and wraps.

Where requests meet
-------------------

=====================================================  ==========================================
Case                                                   Outcome
=====================================================  ==========================================
Register read or write while a block is in flight      CTRL, STATUS, ID, BLOCK_COUNT and reads of
                                                       thresholds and parameters are performed at
                                                       once; the stream is not disturbed
Threshold, parameter or weight write while not idle    dropped, busy_error set
Weight read while not idle                             returns 0, busy_error set
CTRL.run cleared during a block                        the loader takes the rest of that block
                                                       (and drops the beats of a long block) and
                                                       then holds in_ready low; blocks accepted
                                                       are filtered and sent
Threshold change between two blocks                    only possible while idle; applies to every
                                                       header accepted after it
STATUS write of 1 to a bit that is set again in the    the set wins
same cycle
core_rst_n alone during a stream                       blocks in flight are lost; in_ready and
                                                       out_valid fall at once and stay low;
                                                       registers reset, SRAMs kept, halo tags
                                                       cleared; in_ready stays low until CTRL.run
                                                       is set again and a beat is offered
core_rst_n alone during a register handshake           an access already performed is
                                                       acknowledged once, and any other is
                                                       performed after the reset; a read
                                                       returns the data that it read
cfg_rst_n alone during a stream                        no effect on the streams
cfg_rst_n alone during a register handshake            csr_ack falls at once; the access is
                                                       performed as raised, unacknowledged, or
                                                       not at all
Access in the first cycle after a reset ends           performed normally
Short block (in_last before beat 257)                  padded with its last pixel beat (zero if
                                                       none), framing_error set
Long block (no in_last on beat 257)                    beats after 257 dropped up to in_last,
                                                       framing_error set
Block column 30 or more                                borders replicated, stores untouched,
                                                       column_error set
Positions out of order or repeated                     allowed; a neighbour is used only when the
                                                       stores hold exactly the block above or to
                                                       the left
Enable-0 block between filtered blocks                 passed unchanged, in order, stores updated
=====================================================  ==========================================

After a core reset you must write the thresholds and every parameter again
before you set CTRL.run, because they reset to 0. Weights survive in their
SRAMs.
