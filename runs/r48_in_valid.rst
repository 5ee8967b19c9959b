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
