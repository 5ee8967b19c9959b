r07: tile window between the tile buffers
=========================================

Run r04 left 222 gcell edges over the derated capacity over the east tile
macro, and r06b signed off with that item open. The cause is in the pin
counts. The tile window reads all 512 data outputs of the four tile macros
every cycle, and every fakeram pin lies on the macro's west edge on M4. In
the r04 floorplan the macros stood in two face-to-face pairs with the window
east of the row, so every read bus left its pin channel eastward over one to
three macros. The macros block M2 to M4 and M5 runs north-south, so M6 is
the only horizontal layer over them. A tile macro is 84 um tall, about 39
gcells, and the 384 outputs of the first three macros crossed the east macro
together with the halo loader's nets, which put about ten horizontal nets into
every M6 gcell over the east macro on top of the M6 straps.

Widening the channels would not have removed the crossing, so the row was
rearranged instead (commit 4eacccb). Buffer 0 (macros 0 and 1) faces east
and buffer 1 (macros 2 and 3) faces west, around a 21.6 um band where the
tile window stands. Macros 1 and 2 open onto the band. The outputs of macros
0 and 3 cross one macro each, 128 nets over 39 gcells, about three a gcell.
The floorplan check now asks that each macro's pin edge faces open core
(10 um for tile macros, 7 um for 256x64 ones) in place of face-to-face pairs.
On a bad input (macro 2 moved to x = 61.56 um) it fails with "has 5.42 um in
front of its pins".

The trial build fp1 was made with ``make final`` at 4 threads on the
floorplan of commit 4eacccb, and rebuilt unchanged at commit 913ee89 as the
reference build of run r08 (same wire length and via count). Its figures
were read with ``signoff run signoff/nlf.toml --only
slack,electrical,clocks,routing -D flow=build/fp1``, and all four groups
passed.

Global route
------------

::

   r04  [INFO GRT-9038] Overflow of the first routes: 19997 tracks ...
   r04  222 gcell edges over capacity after repair (GRT-9010)
   r07  [INFO GRT-9038] Overflow of the first routes: 4390 tracks on 3016 gcell edges, 1243 edges short of tracks.
   r07  [INFO GRT-9038] Overflow: 1 tracks on 1 gcell edges, 0 edges short of tracks.
   r07  final overflow 0, no GRT-9010, also after the repairs at global route

The global-route demand picture (``make congestion_picture``) puts the
tightest horizontal bin at 95% of the M2, M4 and M6 tracks, against 110%
with eleven bins at or above 100% in r06.

.. image:: ../doc/nlf_congestion.png
   :width: 320

Before and after
----------------

r06b is the whole sign-off of the r04 floorplan. r07 is the new floorplan
with the clock-tree script of r06b, and r08 the same placement with the
clock-tree script of run r08. Drop and power are read only by a whole
sign-off, so they are given for r06b and for the whole sign-off run r12 of
the final layout, which combines r07 and r08.

===============================  ============  ============  ============
Figure                           r06b          r07           r08
===============================  ============  ============  ============
Setup WNS, SS (worst group)      +22.9 ps      +9.1 ps       +25.0 ps
core_clk setup WNS, SS           +22.9 ps      +26.1 ps      -
Hold WNS, FF                     +8.8 ps       +7.5 ps       +8.6 ps
Port skew (worst from mean)      9.4 ps        15.6 ps       -
core_clk latency, SS             285 ps        296 ps        297.7 ps
core_clk skew, SS                35.3 ps       30.6 ps       24.3 ps
Clock slew                       30.2 ps       22.8 ps       -
Hold buffers                     5,821         4,834         3,553
Global-route overflow            222 edges     0             0
Router violations                0             0             0
Routed wire length               749,057 um    708,368 um    698,498 um
Vias                             949,776       918,722       -
Static IR drop, worst rail       1.71%         see r12       see r12
===============================  ============  ============  ============

A dash means the figure was not extracted from that run's reports (the
groups passed). The worst setup group of r07 is not core_clk: it is the
shift-mode path from the cfg_clk register ``u_csr_port.core_wdata[20]`` to
``scan_out[15]``, which carries about 13 hold buffers because cfg_clk's tree
was 84 ps against core_clk's 296 ps. Run r08 removes that cause by bringing
cfg_clk's latency up to core_clk's, and the worst setup group returns to
+25.0 ps. Port skew rose from 9.4 to 15.6 ps (limit 30 ps), with the worst
port register ``u_loader.u_framer.port_data[127]`` at -16.3 ps from the mean,
because the framer's registers now stand further from the west edge's tree
trunk. It was not recovered.

Not checked on r07 alone: the function, DRC, LVS, drop and power checks,
which were left to the whole sign-off of the final layout.
