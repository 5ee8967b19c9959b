r08: clock tree and hold buffers
================================

The reference is the final layout of main at commit 913ee89 (tile row with
the tile window between the tile buffers). Run r08 is the same placement
(``3_place.odb`` of the reference, copied) taken through the clock tree,
routing and finish again with the ``flow/cts.tcl`` of the branch at 3
threads. Both layouts were read with ``make clock_report`` and
``make hold_buffers`` (with ``CLOCK_RESULTS`` and ``CLOCK_LOGS`` naming the
reference's folders).

Cause
-----

The census of the reference classes its 4,834 hold buffers by the worst hold
path through each:

::

   class                          buffers  share   ends   tree  route
   SRAM input                        1473  30.5%    619   1325    148
   between cfg_clk and core_clk       466   9.6%     51    462      4
   port path                          588  12.2%    218    505     83
   scan path in one clock            2145  44.4%   1885   1196    949
   functional path in one clock       162   3.4%    162      0    162
   Buffers that the tree's skew alone called for: 764 of 4834 (15.8%)

Two classes come from the tree itself. The SRAM clock pins arrive 5 to 17 ps
after the registers that launch into them (SS), so the 50 ps hold of every
macro input is met with buffers. The ``cfg_clk`` tree is 84 ps deep against
296 ps for ``core_clk``, and in shift the two clocks are driven in phase, so
every path between them needs about 200 ps of hold padding (466 buffers, 129 ps
median skew). Scan paths inside one clock are the largest class, and their
hold comes from the clock path derates, not from the skew.

Fix
---

After the tree is built, ``flow/cts.tcl`` chains tree buffers at the
``cfg_clk`` pin until its mean latency meets ``core_clk``'s (ten BUFx8 cells,
309.8 ps against 312.7 ps at SS in the repair's own view). It then feeds
every SRAM clock gate from a buffer of its own that is moved up its branch
until the gate's clock pin is 40 ps earlier at FF, never past another clock
gate. The log of the stage:

::

   cts: cfg_clk delayed by 10 cells of BUFx8_ASAP7_75t_L, mean latency 309.8 ps against 312.7 ps of core_clk (slow)
   cts: u_core.u_ring1.u_ring.u_macro clock gate fed 4 nets higher, 59.8 ps earlier (fast)
   cts: u_loader.u_row_store.g_macro\[2\].u_sram.u_macro clock gate fed 1 nets higher, -6.3 ps earlier (fast)
   cts: u_weight_store.g_macro\[0\].u_sram.u_macro clock gate fed 4 nets higher, 61.9 ps earlier (fast)

The halo-row SRAMs hang under ``u_loader_gate``, so their buffer stops one
net up and gains nothing (1.6 to -7.3 ps). They keep 213 of the 262 SRAM
input buffers that are left.

Results
-------

=================================  ==============  ==============
Figure                             Reference       r08
=================================  ==============  ==============
setup WNS, SS (func)               +9.1 ps         +25.0 ps
hold WNS, FF (func and shift)      +7.5 ps         +8.6 ps
core_clk latency SS / FF (mean)    294.8 / 178.3   297.7 / 180.0
core_clk skew SS / FF              29.1 / 18.5     24.3 / 19.3
cfg_clk latency SS / FF (mean)     84.0 / 47.9     309.2 / 181.6
cfg_clk skew SS / FF               1.0 / 1.0       1.4 / 1.3
SRAM clock minus launch, SS        -5.0 to +16.7   -97.3 to +18.5
worst setup into / out of a macro  98.5 / 365.5    140.2 / 382.0
hold buffers, all                  4,834           3,553
SRAM input                         1,473           262
between cfg_clk and core_clk       466             98
port path                          588             788
scan path in one clock             2,145           2,262
functional path in one clock       162             143
by the tree's skew alone           764             306
clock tree buffers core / cfg      592 / 8         604 / 18
routed wire length                 708,368 um      698,498 um
detailed route violations          0               0
=================================  ==============  ==============

Latency and skew are the mean of early and late arrival at the registers
from ``make clock_report``, in ps. Setup into a macro improved because the
hold buffers on those paths are gone. Port paths took 200 more buffers,
which was not traced.

Sign-off
--------

Both layouts went through ``signoff run signoff/nlf.toml --only
slack,electrical,clocks,routing -j 2`` (reference with ``-D
flow=/work/main/build/flow``, r08 with ``-D flow=build/flow``):

::

   reference  PASS electrical 13/13, slack 42/42, routing 6/6, clocks 16/16
              figures: wire_length_um=7.0837e+05 setup_slack_ns=0.009128 hold_slack_ns=0.007504
   r08        PASS electrical 13/13, slack 42/42, routing 6/6, clocks 16/16
              figures: wire_length_um=6.985e+05 setup_slack_ns=0.025048 hold_slack_ns=0.008596

Not checked
-----------

Port skew and clock slew passed inside the ``clocks`` group, but their
values were not taken from its reports, so they are missing from the table.
The ``skew between registers joined by a path`` lines of ``make
clock_report`` include the clock gate enable checks and read about 200 ps
on both layouts, so they are not used here. The 200 extra port-path
buffers and the halo-row SRAMs, which the SRAM step cannot reach, are open.
The rest of the sign-off (equivalence, gate simulation, crossings, LVS)
was not run on r08.
