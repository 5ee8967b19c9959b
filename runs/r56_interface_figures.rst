r56: interface figures measured on the RTL
==========================================

The interface document and the specification's `Enable 0` section gave the
loader's input rate as full rate after the first beat, left out how long the
loader stays awake after a block, and gave the enable-0 block time as
2 x 4096 / P cycles at every lane count. Each figure below was measured in
RTL simulation with ``make interface_figures`` (bench
``tests/interface_figures``, commit 9b6f120 RTL) and read from its logs,
which print each event with its ``core_clk`` edge number. The bench measures
and does not judge, so it has no pass or fail of its own and is not part of
CI.

================================================  ============  ==========================================
Figure                                            P             Measured
================================================  ============  ==========================================
First beat after ``in_valid`` rises, asleep       5, 8, 10      taken 2 cycles later
257 beats back to back, header to last beat       5, 8, 10      285 from idle at row 0, 313 with the block
                                                                above in the halo row store, 270 at column
                                                                30 or more
The same while the other tile buffer holds        5, 8, 10      532, 564 and 528, one beat every other
a block                                                         cycle
Sleep after beat 257, no beat offered             5, 8, 10      31 cycles, 29 at column 30 or more with the
                                                                other buffer busy
Sleep after a short block                         5             313, 174, 103 and 33 cycles for blocks of
                                                                1 to 257 beats; 315, or 343 with the block
                                                                above, for a block that ends on its header
Sleep after a dropped beat                        5             18 cycles, 25 right after beat 257
Enable-0 stream, cycles a block                   4 to 10       2048, 1640, 1366, 1172, 1024, 1109, 1051
Enable-0 block, last input to last output beat    4 to 10       2072, 1664, 1390, 1196, 1048, 1132, 1072
STATUS.idle after the last output beat            5, 8, 10      1 from the second cycle after it
STATUS.idle while beats are dropped               5, 8, 10      0 for 1 cycle at each dropped beat, and at
                                                                each wake and sleep (23 dips)
framing_error after the beat that shows it        5, 8, 10      2 cycles
column_error after the header                     5, 8, 10      6 cycles from idle, 299 when the header
                                                                waits behind a short block being padded
WEIGHT_LO staged half                             5, 8, 10      kept over three WEIGHT_HI writes and a
                                                                refused write, cleared by a core reset
WEIGHT_HI at WEIGHT_ADDR 511                      5, 8, 10      WEIGHT_ADDR reads 0 after it
Read acknowledged across a core reset             5, 8, 10      returns the data read (0x5A before the
                                                                reset, 0 where it is performed after it)
WEIGHT_HI write cut by ``cfg_rst_n``              5, 8, 10      request held high through the reset: two
                                                                writes, WEIGHT_ADDR 20 to 22; held low: one
                                                                write, 20 to 21
``csr_rdata`` across ``cfg_rst_n``                5, 8, 10      0 after it; a core reset leaves it
================================================  ============  ==========================================

At P = 9 and 10 an enable-0 block is slower than 2 x 4096 / P cycles,
because a copy group is issued only while the packer holds output credits for
its pixels. It has 64 and they return about 16 cycles after issue, so at
P = 10 a copy group takes about 2.56 cycles. P = 9 is slower than P = 10.

Not measured: the sleep figures for short blocks and dropped beats at P = 8
and 10 (the loader has no lane-dependent logic, and the full-block figures
were equal at 5, 8 and 10).
