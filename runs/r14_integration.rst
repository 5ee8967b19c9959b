r14: figures for the integration notes
======================================

The layout is the final build of main at commit 48359d6, copied into a build
folder of its own. It is the layout of run r12 (698,498 um of routed wire and
909,339 vias in the router log, as in r12), since between the two commits the
RTL, constraints, tool layer and flow scripts gained only a mutant target and
the pin table, which take no part in the build. Three targets were run on it,
each with at most two threads ($BUILD is that folder):

::

   make clock_report FLOW_BUILD=$BUILD/flow NUM_CORES=2 CLOCK_OUT=$BUILD/r14
   make integration FLOW_BUILD=$BUILD/flow
   make idle_ratio FLOW_BUILD=$BUILD/flow NUM_CORES=1 \
       GATE_SIM="env SIM_THREADS=1 bash tools/gate_sim.sh" \
       IDLE_RATIO_FLAGS="--power 'openroad -no_init -exit -threads 1'"

``make integration`` is new. It prints the pin table of the final DEF
(``flow/pin_table.py``) and then times each corner in an OpenSTA session of
its own (``flow/clock_corners.tcl``), with the final netlist, the extracted
SPEF, that corner's cell Liberty (the SRAM Liberty is the typical view at
every corner), ``constraints/nlf_func.sdc`` and propagated clocks. It reports
the early, late and mid (their mean) arrival of the rising edge at every
register clock pin and SRAM clock pin of each clock. Both scripts were seen to
fail, the pin table on a cut DEF (``the DEF has no PINS section``) and the
clock run with no SPEF (``FAIL CORNER_SPEF is not set``).

Clock arrival
-------------

::

   clock arrival at SS (ps), mid is the mean of early and late arrival at a pin
   clock    pins       count min early  min mid mean mid  max mid  max late   skew
   cfg_clk  registers     89     287.8    308.5    309.2    309.8     329.8    1.4
   core_clk registers  25752     259.5    284.1    297.8    308.4     334.9   24.3
   core_clk SRAMs         12     186.3    200.3    254.3    312.1     335.7  111.8
   clock arrival at TT (ps), mid is the mean of early and late arrival at a pin
   cfg_clk  registers     89     212.2    227.2    227.9    228.4     242.8    1.2
   core_clk registers  25752     193.8    211.8    221.6    231.1     250.1   19.4
   core_clk SRAMs         12     138.5    148.7    188.2    232.7     250.2   84.0
   clock arrival at FF (ps), mid is the mean of early and late arrival at a pin
   cfg_clk  registers     89     169.1    180.9    181.6    182.2     193.4    1.3
   core_clk registers  25752     157.7    170.5    180.0    189.7     205.0   19.2
   core_clk SRAMs         12     112.2    120.4    152.0    189.8     203.9   69.3

The flow's clock report, which loads the slow and fast corners in one session,
gives the same means within 0.1 ps:

===============  ==================  ==================
Mean mid (ps)    make clock_report   make integration
===============  ==================  ==================
core_clk, SS     297.7               297.8
core_clk, FF     180.0               180.0
cfg_clk, SS      309.2               309.2
cfg_clk, FF      181.6               181.6
===============  ==================  ==================

The design has no generated clock, so the two corners do not mix in the
flow's session here. The clock report counts 25,753 core_clk sinks against
25,752 registers here, because it counts the scan lockup latch too.

A further TT session, loaded as above, read the load of each clock pin
(``report_net core_clk`` and ``cfg_clk``) and the arrival at the first buffer
of each tree (``report_arrival``), to show what the driving cell of the
constraints adds to the arrivals:

::

   Net core_clk   Total capacitance: 2.33-2.87   load clkbuf_0_core_clk/A (BUFx12f_ASAP7_75t_L)
   Net cfg_clk    Total capacitance: 0.85-1.06   load cfg_clk_delay10416/A (BUFx8_ASAP7_75t_L)
   clkbuf_0_core_clk/A    (core_clk ^) r 7.9:9.4
   cfg_clk_delay10416/A   (cfg_clk ^) r 5.9:6.9

Each session reports 330 unannotated drivers. All of them drive no load: 279
unused carry outputs of full adders, 48 unused read data outputs of the
halo-row and tile SRAMs (4 and 8 bits of each) and three leaf clock buffers whose nets have no sink
(``clkbuf_leaf_13_core_clk``, ``clkbuf_leaf_23__026872_`` and
``clkbuf_leaf_24__026872_``). No timed pin depends on them. The three idle
buffers still draw clock power.

Power windows
-------------

``make idle_ratio`` took 989 s for the whole workload run on the final
netlist, the two window runs and their power:

::

   idle_ratio: load window 159181 to 214828 ns, 78487 core_clk cycles
   idle_ratio: idle window 270835 to 274379 ns, 4999 core_clk cycles
   mW                full load       idle   idle %
   clock                 9.416      1.891    20.08
   sequential           12.317      0.914     7.42
   combinational         7.953      0.127     1.60
   standard cells       29.685      2.932     9.88
   macro (left out)      7.899      1.547    19.58
   idle/full load 9.88% of standard-cell power, limit at most 15%: PASS

The ratio equals r12's (9.88%). Sign-off's power of the same load window in
r12 is 67.3 mW, which leaves 37.6 mW for the SRAMs above the 29.7 mW of the
cells, against 7.9 mW from the SRAM Liberty with the window's activity. Both
SRAM figures rest on typical-only models. The integration notes take the
larger total for the current.

=================================  =============  ==================================
Figure                             Value          From
=================================  =============  ==================================
Current, sustained window, 0.7 V   96.1 mA        67.3 mW (r12) / 0.7 V
Idle power, cells and SRAMs        4.48 mW        2.932 + 1.547 mW
Idle current, 0.7 V                6.4 mA         4.48 mW / 0.7 V
Drop left to the top, VDD, VSS     1.13%, 1.17%   3% less 1.87% and 1.83% (r12)
=================================  =============  ==================================

Not checked
-----------

The TT and FF arrivals use the one SPEF that the flow extracted, not an
extraction for each corner. No current was computed at the slow or fast
corner, and the idle current of the SRAMs rests on their typical Liberty
alone. The views that ``make views`` writes were not read in these runs.
