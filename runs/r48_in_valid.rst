r48: input ports off the clock-gate enables, nlf
=================================================

In the release 1.1 layout ``in_valid`` reached the enable of ``u_loader_gate``
in the same cycle, through the OR with the loader's busy flag. That path
starts at the port's input delay and ends at a gate high in the clock tree,
and it was the worst path after the tree. The last round of the repair after
the tree swapped 13,007 cells to faster Vt for it (DR31). Synthesis also
gated the framer's port and spill registers on the capture term, which holds
``in_valid``, and the packer's output data on ``out_ready``.

The fix opens the loader's gate on the registered ``in_ready`` or the busy
flag. The framer's port registers and the packer's ``out_data`` are kept
ungated by the synthesis script, so that ``in_valid`` and ``out_ready`` drive
hold selects, and the spill register loads on registered terms only. The
ports, register map, throughput and latency are unchanged.

Both builds ran ``make final NUM_CORES=2``: the unchanged RTL of commit
2487b8b in ``build/base`` (``FLOW_BUILD=build/base``), whose final DEF, GDS
and netlist equal the release 1.1 digests (``flow/layout_digest.py
build/base --expect flow/frozen_nlf.sha256``), and the fixed RTL in
``build/flow``.

Port check
----------

``make port_gate_check`` on the unchanged netlists (``nlf`` from
``build/base/synth/nlf.v``, ``nlf_p8`` from a synthesis of commit 2487b8b
with ``GRADE=p8``)::

   port_gate_check: in_valid reaches \u_loader_gate.u_icg/ENA through 1 cells, gating \u_loader.above_ok$_SDFFE_PP0P_ and 592 more
   port_gate_check: in_valid         13 cells in its cone, 44 clock-gate enables reached
   port_gate_check: out_ready        16 cells in its cone, 20 clock-gate enables reached
   port_gate_check: 64 enables reached from 12 input ports, 3169 gates
   PORT GATE CHECK FAIL
   port_gate_check: 64 enables reached from 12 input ports, 4041 gates      (nlf_p8)
   PORT GATE CHECK FAIL

The inferred gates reached are those of ``u_loader.u_framer.port_data``,
``port_final`` and ``spill_data`` and of ``u_packer.out_data``. After the fix
(``make synth`` and ``make synth GRADE=p8``)::

   port_gate_check: 0 enables reached from 12 input ports, 3123 gates
   PORT GATE CHECK PASS
   port_gate_check: 0 enables reached from 12 input ports, 3997 gates      (nlf_p8)
   PORT GATE CHECK PASS

``tests/port_gate/run_bad_inputs.py`` runs the check on seven bad netlists
(a port through a gate or straight to ENA, a data port at SE, ``scan_en`` at
ENA, an unknown cell, an unparsed statement, no gate) and a missing one, and
each fails. CI runs the check after the placement step.

Repair after the tree
---------------------

From ``4_1_cts.log`` of each build:

=====================================  ============================  ============================
Repair after the tree                  Before (``build/base``)       After (``build/flow``)
=====================================  ============================  ============================
Setup ends failing at its start        704, WNS -155.5 ps            157, WNS -176.6 ps
Worst end at the start                 ``u_loader_gate.u_icg/ENA``   a MAC lane operand register
First setup round: resized             27,666 (3,713 up, 1,881       44,816 (5,282 up, 3,058
                                       down, 22,072 Vt)              down, 36,476 Vt)
First setup round: buffers             1,604 removed, 886 added      1,824 removed, 867 added
First setup round: end                 -59.9 ps, 35 ends failing     +12.5 ps, none failing
Hold buffers                           2,249, 61 and 2               2,281
Second setup round                     17,757 resized (4,378 up,     not needed
                                       372 down, 13,007 Vt)
Worst path after the repair            ``in_valid`` to               none failing
                                       ``u_loader_gate``, -53.3 ps
=====================================  ============================  ============================

The repair sizes every cell together before the detailed route, so its Vt
count covers both directions and mostly paths that met. The Vt mix of the
final layouts tells the net effect (``make vt_mix``):

===================================  =================  =================
Figure                               Before             After
===================================  =================  =================
SLVT cells                           9,940 (11.20%)     5,487 (6.06%)
RVT share                            69.15%             78.08%
Cells                                88,783             90,579
Setup WNS, flow's final report       +9.1 ps            +12.1 ps
Hold WNS, flow's final report        +2.2 ps            +7.5 ps
Router violations                    0                  0
Hold buffers, ``make hold_buffers``  3,858              4,036
Hold buffers on port paths           772                652
Port hold buffers into the framer    623                496
Hold buffers on scan paths           2,468              2,880
===================================  =================  =================

``make port_paths`` gives the worst path from each stream input. After the
tree the parasitics are estimated from placement, at the end they are the
final SPEF:

=============================  =========================  =========================
Worst setup path, ps           Before                     After
=============================  =========================  =========================
``in_valid``, after the tree   -53.3 (``u_loader_gate``)  +0.6 (``port_data[119]``)
``in_valid``, final            +33.3 (``u_loader_gate``)  +13.8 (``port_data[73]``)
``out_ready``, after the tree  +64.6 (an inferred gate)   +27.0 (``out_pixel``)
``out_ready``, final           +17.8 (``out_valid``)      +18.3 (``out_pixel``)
=============================  =========================  =========================

Function
--------

The locked testbench passes unchanged: ``signoff run signoff/nlf.toml --only
lock,design,bench,coverage,mutants`` gave design, bench, coverage and mutants
PASS (lock not applicable, no lock file), with 99.7% of lines and 99.5% of
branches covered and mutants at 90% and 90%, survivors 13, 16, 25, 95 and
111 as in release 1.2. ``signoff run signoff/nlf_p8.toml --only
design,bench`` gave design and bench PASS for the speed grade, with 49,050
cycles a block and 49,430 from idle, and ``make bench GRADE=p8`` passed its
9 runs. The other checks, all on ``build/flow``:

=====================================  ==========================================
Check                                  Result
=====================================  ==========================================
``make lanes NUM_CORES=2``             P = 4 and P = 10 smoke runs pass
``make equiv NUM_CORES=4``             EQUIVALENT, exit 0, 47 s
``make scan_shift``                    34 passed, 0 failed
``make reset_check``                   16 passed, 0 failed
``make idle_ratio``                    10.26% (release 1.1 layout 10.76%,
                                       run r38), PASS
Gate-level workload (``idle_ratio``)   78,489 cycles a block, 78,839 from idle
=====================================  ==========================================

The idle ratio's full load is 28.906 mW of standard-cell power, of which the
clock is 8.921 mW, and idle is 2.967 mW. The idle window has CTRL.run clear,
so ``in_ready`` is low and the loader's gate stays shut.

The spill copy relies on a capture never meeting a full queue, which an
assertion in the framer states. The sign-off testbench runs in Verilator
without assertions, so the RTL was also run in the four-state simulator,
which evaluates them: ``workload``, ``backpressure`` (two seeds), ``resets``
and ``framing`` passed. The same run with the assertion weakened to
``!(capture && port_remains)`` failed, which shows that it is evaluated.

What stays open
---------------

* While CTRL.run is set and the source sends nothing, ``in_ready`` stays
  high and the loader's clock runs, with the framer's 172 ungated port
  registers. The idle window of ``make idle_ratio`` has run clear, so this
  state was not measured.
* ``in_valid`` now drives about 180 hold selects. After the tree its worst
  path is +0.6 ps with estimated parasitics, and +13.8 ps on the final
  SPEF, the nearest to the limit of the stream inputs.
* The speed grade was synthesized and checked (``port_gate_check`` PASS) but
  not built to GDS or signed off. ``nlf`` was not given a whole sign-off,
  and the release ECO was not run on the new layout. Its ``--only
  slack,electrical`` sign-off was queued for the machine's lock for 55
  minutes without starting and was then stopped, so every slack here is the
  flow's own.
* ``make signoff`` and ``make eco`` start from the release 1.1 layout and
  stop unless the rebuilt one equals the committed digests. The changed RTL
  builds another layout, so a release from it needs a new start for the ECO
  or a sign-off of the flow's own layout.
* Hold buffers rose from 3,858 to 4,036, by 412 on scan paths, while those
  on port paths fell by 120. The run could not separate the RTL change from
  the spread between placements.
* The setup slack before the tree is estimated by synthesis at -7 ps
  (``nlf``) and -9 ps (``nlf_p8``) against +1 and -3 ps for the unchanged
  RTL, on output port paths, which the layout then closed for ``nlf``.

Loader sleep with CTRL.run set
------------------------------

With the gate opened on the registered ``in_ready``, the loader clocked in
every cycle while CTRL.run was set and the source had nothing to send. The
design review measured that state at 5.394 mW, 18.66% of full load, against
the specification's 15% (DR36). ``make idle_ratio`` had passed because its
idle window comes after the finish phase, which clears CTRL.run.

The loader now sleeps after 16 cycles without an offered beat and with its
busy flag low. The sleep lowers the framer's ready term, so ``in_ready``
falls and the gate shuts a cycle later. A register on the free-running
``core_clk`` takes ``in_valid`` as its only D input, and its output ends the
sleep, so the first beat after a sleep is taken 2 cycles after ``in_valid``
rises. The first version ended the sleep on the busy flag as well, and the
busy cycle in which ``in_ready`` fell woke the loader again every 17 cycles.
The sleep now ends on ``valid_seen`` alone.

``make idle_run`` (``tests/idle_run``) uses the testbench's source, sink and
register master on the RTL. It counts the cycles in which the loader's gate
is enabled over three quiet windows of 5,000 cycles with run set, and offers
the second block's header from 2 cycles before to 2 cycles after the first
cycle in which ``in_ready`` is low for the sleep. Every case must pass its
514 beats once and match the model, with a wait of 0 cycles before the sleep
point and exactly 2 from it on. The same test was run on three RTL versions:

==============================  ===========================  ==================  ==================
Figure                          Before (fb31d8f)             First version       Fixed (cfe1d29)
                                                             (af548e3)
==============================  ===========================  ==================  ==================
Gate enabled, quiet, run set    5,000 of 5,000 in each       0, 0 and 5,000 of   0 in each window
                                window                       5,000
Sleep point after a block       none, ``in_ready`` stays     none, it wakes      32 cycles after
                                high                         every 17 cycles     the last beat
Header at offsets -2 to +2      not reached                  not reached         waits 0, 0, 2, 2, 2
Verdict                         IDLE RUN FAIL                IDLE RUN FAIL       IDLE RUN PASS
==============================  ===========================  ==================  ==================

``make idle_run GRADE=p8`` passes with the same figures, the sleep point
also 32 cycles after the last beat.

Gate-level idle power at TT on the final SPEF of ``build/flow``, made with
``make final NUM_CORES=4`` from commit 73df882. ``make idle_ratio`` keeps
its idle window after the finish phase, and
``tests/idle_run/run_set_ratio.py`` writes a copy of the testbench with the
window moved ahead of it, so that CTRL.run is set throughout. The
register's activity confirms that run was set in one window and clear in
the other.

=====================================  ==================  ==================  ==================
Idle ratio                             Run clear           Run set             Run set, before
                                                                               (design review)
=====================================  ==================  ==================  ==================
Full load, standard cells              28.517 mW           28.517 mW           28.906 mW
Idle, standard cells                   3.054 mW            3.054 mW            5.394 mW
Idle share                             10.71%, PASS        10.71%, PASS        18.66%
=====================================  ==================  ==================  ==================

The run-clear share rose from 10.26% to 10.71% with the new layout. The
run did not separate the six sleep registers from the spread between
placements.

The other checks on the fixed RTL:

=========================================  ==========================================
Check                                      Result
=========================================  ==========================================
Sign-off of the function checks            design, bench, coverage and mutants PASS,
(``build/signoff/rtl2-function``)          lock not applicable, with 99.7% of lines
                                           and 99.5% of branches covered, and
                                           mutants at 86.7% (limit 85) and 85.0%
                                           (limit 70), 26 of 30 and 17 of 20 caught
``make bench``                             9 passed, 78,489 cycles a block, 78,839
                                           from idle
``make lanes NUM_CORES=2``                 P = 4 and P = 10 pass
``make port_gate_check``                   PASS, 0 enables reached, 3127 gates
``make port_gate_check GRADE=p8``          PASS, 0 enables reached, 3993 gates
``make equiv NUM_CORES=4``                 EQUIVALENT, exit 0, 22 s
``make scan_shift``                        34 passed, 0 failed
``make reset_check``                       14 passed, 2 failed, then 18 passed
                                           after its ``in_ready`` check was
                                           brought in line with the sleep
``make vt_mix``                            SLVT 6.38%, RVT 77.37%, PASS
``make hold_buffers``                      4,215 (port paths 753, scan paths 2,849)
Flow's final report                        setup +0.60 ps (``in_valid`` to
                                           ``port_data[78]``), hold -1.18 ps at the
                                           fast corner (``store_wdata[62]`` into a
                                           row store SRAM), router violations 0
=========================================  ==========================================

The mutant check drew one mutant in the new logic that the testbench misses:
``loader_sleep`` without ``~valid_seen`` (survivor 7), which only delays the
first beat after a sleep by one cycle. ``make idle_run`` fails on it
(``the first beat after a sleep waited 3 cycles, not 2``), but the sign-off
runs the testbench alone, so it stays a survivor there. The mutant scores
fell from 90% and 90% to 86.7% and 85.0%, since the mutants were drawn anew
on the changed RTL.

The timing sign-off of this layout ran (``flock /tmp/signoff.lock signoff
run signoff/nlf.toml --only slack,electrical --out
build/signoff/rtl2-timing``) and gave slack and electrical PASS:

======  ==================================================  ==================================================
Corner  Setup, functional mode                              Hold, functional mode
======  ==================================================  ==================================================
SS      +7.2 ps, ``in_valid`` to ``port_data[78]``          +19.1 ps, a scan path into a MAC lane
TT      +131.0 ps, ``out_ready`` to ``out_data[37]``        +12.4 ps, the same scan path
FF      +168.4 ps, ``out_ready`` to ``out_data[37]``        +6.9 ps, ``store_wdata[62]`` into a row store SRAM
======  ==================================================  ==================================================

The SRAM paths are estimates, since the macros' timing views are typical
only.

What stays open after the sleep
-------------------------------

* Setup at SS is +7.2 ps, below release 1.2's +13.9 ps, on the ``in_valid``
  hold selects of the framer's port registers. The sleep leaves that path's
  logic as it was, so this is the spread between placements, which the run
  did not separate. The flow's own report reads +0.6 ps there.
* A source must not wait for ``in_ready`` before it raises ``in_valid``,
  because the sleeping loader keeps ``in_ready`` low until a beat is
  offered. After a core reset and CTRL.run, ``in_ready`` rises only once the
  first beat is offered. The interface notes state the rule, and a source
  that breaks it would stall. No bench of such a source was run.
* The loader appears to stay busy, and so awake, through the pauses inside
  a block. A sweep of pauses of up to 39 cycles before each beat of the
  smoke case, run on the first version (af548e3), whose sleep starts on the
  same condition, found ``in_ready`` low before the first beat only. The
  sleep then saves power before the first block and between blocks, and
  the fixed RTL was not swept this way.
* Survivor 7 of the sign-off's mutant check stays, because the testbench
  does not time the first beat after a sleep. ``make idle_run`` catches it.
* The speed grade was synthesized and checked (``port_gate_check``,
  ``make idle_run GRADE=p8``) but not built to GDS, and no grade was given
  a whole sign-off. ``make equiv`` and the sign-off's ``gatesim`` did not
  run on ``nlf_p8``.
* The run-set idle ratio has no before figure from this run. The 18.66%
  is the design review's measurement of the r48 layout.
