r33: hand-off views of the speed grade, named nlf_p8
====================================================

The layout is the speed grade's final build of run r30, and the ``nlf``
layout is the final build of run r28, both unchanged. Only view targets ran
on them, at commit 36bfccb, with ``NUM_CORES=4``. Both flows build a top
named ``nlf``. The speed grade's views now carry the cell name ``nlf_p8``,
so that a chip library can hold both grades. ``block_name`` in the Makefile's
grade block sets it.

Commands and times::

   make views_power GRADE=p8 NUM_CORES=4                 12 min 47 s (idle ratio 766 s)
   make views_abstract views_timing GRADE=p8 NUM_CORES=4  1 min 52 s
   make views_sdc views_copies GRADE=p8 NUM_CORES=4      10 min 41 s
   make views_rename_check GRADE=p8                          21 s
   make views_sdc_compare GRADE=p8 NUM_CORES=4             4 min 48 s
   make views_abstract views_timing NUM_CORES=4           1 min 47 s
   make views_sdc views_copies views_rename_check views_sdc_compare NUM_CORES=4   11 min 29 s

The targets were run one by one rather than as ``make views GRADE=p8``,
which runs the same targets and then the rename check.

Names
-----

The abstract script renames the ``MACRO``, ``FOREIGN`` and ``END`` lines of
the writer's LEF and fails unless it finds exactly those three. The timing
script passes the name to the model writer, and the library names follow
the file names (``nlf_p8_SS`` to ``nlf_p8_shift_FF``). The GDS, the netlist
and the SPEF are rewritten from the flow's files by ``flow/views_rename.py``,
which replaces the top's structure name record (GDS) or the line that names
the top (``module nlf (``, ``*DESIGN "nlf"``) and copies every other byte.
The hand-off SDCs get ``current_design nlf_p8``.

The SPEF's design name follows the netlist, because it names the module
that the file annotates. OpenSTA was given the renamed netlist
(``link_design nlf_p8``) and each SPEF at TT. With ``*DESIGN "nlf"`` and with
``*DESIGN "nlf_p8"`` it gave no warning and the same annotation (388
unannotated drivers, 0 partially annotated), so the rename serves the reader
and tools that match the two names. OpenROAD read ``nlf.lef``,
``nlf_p8.lef``, ``nlf_SS.lib`` and ``nlf_p8_SS.lib`` in one session and
linked a small top with one instance of each, without a warning. KLayout
read ``nlf_p8.gds`` with the one top cell ``nlf_p8``, 315 cells, a box of
282.42 x 189 um and the shape and instance counts of the flow's GDS.

nlf unchanged
-------------

After the change, ``nlf``'s abstract and six timing views, written again in
this worktree, are byte-identical to the committed ``views/nlf*.lef`` and
``views/nlf*.lib`` (``cmp``). Its GDS, netlist and SPEF copies equal the
flow's files (``cmp``), and its six hand-off SDCs equal those that the
script of commit 5e44e93 writes from the same resolved files. ``signoff run
signoff/nlf.toml --only rebuilt`` passed 7 of 7.

Rename check
------------

``make views_rename_check`` (``flow/views_rename_check.py``) parses the
flow's GDS and the renamed one record by record. It compares the bytes
between name records in bulk, then each name record. It fails on any other
difference, on a top other than ``nlf`` in the flow's file or ``nlf_p8`` in
the copy, and on an ``nlf_p8`` cell already in the flow's file. It compares
the netlist and the SPEF line by line and allows only the line that names
the top to differ, in that name alone. It also reads the LEF macro and each
Liberty library and cell name. ``make views`` and ``make signoff`` run it,
for ``nlf`` too, where nothing may differ.

::

   views_rename_check: PASS GDS: 1554298 name records, 1 changed, top nlf_p8, every other byte equal
   views_rename_check: PASS netlist: 649793 lines, 1 changed, top nlf_p8, every other line equal
   views_rename_check: PASS SPEF: 5574449 lines, 1 changed, top nlf_p8, every other line equal
   views_rename_check: 10 passed, 0 failed

For ``nlf`` it read 1,162,260 name records, 483,463 netlist lines and
4,021,631 SPEF lines, with 0 changed, and passed 10 of 10.

The check was seen to fail on planted faults.
``tests/views_rename/run_bad_inputs.py`` first runs it on the views as
written, which must pass. It then writes ten bad copies, one at a time, and
each must fail:

::

   python3 tests/views_rename/run_bad_inputs.py --gds build/p8/flow/nlf_final.gds build/p8/views/nlf_p8.gds \
       --netlist build/p8/flow/nlf_final.v build/p8/views/nlf_p8.v \
       --spef build/p8/flow/results/asap7/nlf/base/6_final.spef build/p8/views/nlf_p8.spef \
       --top nlf_p8 --build build/p8/checks/views_rename

======================  ==================================================  ==========================================
Fault                   Planted                                             Check said
======================  ==================================================  ==========================================
gds_coordinate          first XY of the top's first element, +1 dbu         records differ between byte 3694994 and
                                                                            3695014
gds_layer               first LAYER record one layer up                     records differ between byte 104 and 328
gds_time_stamp          a BGNSTR date changed by 1 s                        records differ between byte 0 and 90
gds_cell_name           ``VIA_VIA67`` renamed ``XIA_VIA67``                 STRNAME VIA_VIA67 is XIA_VIA67
gds_not_renamed         the flow's GDS as the copy                          top cells are ['nlf'], not nlf_p8
netlist_connection      one ``.Y(`` net renamed                             line 134653 differs
netlist_line_dropped    one line dropped                                    649793 lines against 649792
netlist_other_module    top named ``nlf_p8_x``                              line 2 differs
netlist_not_renamed     the flow's netlist as the copy                      line 2 still names nlf
spef_value              last digit of the first capacitance                 line 256007 differs
======================  ==================================================  ==========================================

It ended with ``rename_faults: PASS, 0 misses`` in 2 min 1 s.

The first ``make views_rename_check GRADE=p8`` failed on the correct
netlist (``line 2 differs: 'module nlf (cfg_clk,' against 'module nlf_p8
(cfg_clk,'``). Its netlist comparison took the SPEF's pattern, a Python
closure bound late, whenever ``--spef`` was given too. The patterns are now
constants, and every run above was made after that fix.

Constraints compare
-------------------

``make views_sdc_compare`` now times the hand-off SDCs on the views'
netlist and SPEF, linked as the views' cell, and the project SDC on the
flow's files. With ``current_design nlf_p8`` on a design linked as ``nlf``,
OpenSTA warns (STA-0347), and the compare counts that as a failure.

::

   PASS func SS: 0 port differences in 446 ports
   PASS func TT: 0 port differences in 446 ports
   PASS func FF: 0 port differences in 446 ports
   PASS shift SS: 0 port differences in 446 ports
   PASS shift TT: 0 port differences in 446 ports
   PASS shift FF: 0 port differences in 446 ports

The largest difference of any port was 0.0005 ps in setup (``csr_addr[11]``
in shift at SS, ``csr_ack`` in shift at TT and FF). ``nlf`` passed the same
way on its own views, 0 port differences in 446 ports in all six.

Port slack of the speed grade in the functional mode, in ps, project SDC and
hand-off SDC alike:

=========================  ========  ========  ========
Port, setup                SS        TT        FF
=========================  ========  ========  ========
``scan_out[15]``           +176.63   +263.51   +311.72
``core_rst_n``             +154.63   +200.88   +224.06
``cfg_rst_n``              +1976.29  +1985.21  +1989.52
=========================  ========  ========  ========

The ``scan_out[15]`` bound of the hand-off SDCs reads 346.6750 ps at SS,
436.0497 at TT and 487.8112 at FF.

Views
-----

=================================  ===========  =========
File in ``build/p8/views``         Bytes        Committed
=================================  ===========  =========
``nlf_p8.gds``                     158,991,910  no
``nlf_p8.lef``                     74,790       yes
``nlf_p8_SS.lib``                  1,179,160    yes
``nlf_p8_TT.lib``                  1,210,371    yes
``nlf_p8_FF.lib``                  1,191,963    yes
``nlf_p8_shift_SS.lib``            1,183,831    yes
``nlf_p8_shift_TT.lib``            1,214,912    yes
``nlf_p8_shift_FF.lib``            1,196,500    yes
``nlf_p8.v``                       16,526,568   no
``nlf_p8_scan_chains.txt``         1,581,149    no
``nlf_p8.spef``                    150,715,849  no
``sdc/nlf_p8_MODE_CORNER.sdc``     146,324 to   no
                                   146,634
``power/vt_mix.rpt``               498          no
``power/idle_ratio.rpt``           1,053        no
=================================  ===========  =========

The GDS is 2 bytes longer than the flow's, the netlist 3 and the SPEF 3,
which is the longer name. The abstract's outline is 282.42 x 189 um, with
the 446 signal pins of ``nlf`` on the same layers and edges and in the same
order. The six timing views logged 6 warnings, the model writer's LPN-0006
on path exceptions in the functional mode, as for ``nlf``. ``signoff run
signoff/nlf_p8.toml --only rebuilt`` passed 7 of 7 on the committed views.

The power reports equal those of run r30::

   SLVT 11.46% of cells, limit at most 28%: PASS
   RVT 69.22% of cells, limit at least 35%: PASS
   idle/full load 7.58% of standard-cell power, limit at most 15%: PASS

Not checked
-----------

* ``make views_readback GRADE=p8`` was not run, because the read-back still
  looks for the ``nlf`` names. The speed grade's timing views have not been
  compared with its flat layout.
* The views were not used in a chip-level layout or timing run beyond the
  one-session load above. The GDS was not merged into a top or run through
  DRC or LVS under its new name.
* The rename check compares each file with the flow's file of the same
  build. It does not judge the flow's files themselves, which sign-off
  judged in runs r30 and r32.
* The check and ``views_rename.py`` each parse the GDS with their own code,
  written to the same record layout. A fault that both share would not show.
  KLayout's read of the renamed GDS is the only independent reader used.

During this run, one mistaken ``make`` call that included the Makefile from
standard input ran its default goal, ``synth``, on the ``nlf`` build of run
r28. It rewrote ``synth/`` and the flow's ``1_2_yosys.*``, ``1_synth.*``
and their logs. The netlist it wrote has the sha256 that sign-off recorded
for that build in run r28 (``19709a1b...``). No later stage ran, and the
final DEF, GDS, netlist and SPEF are unchanged. The rewritten files were set
back to dates before the floorplan, so that make does not see the later
stages as out of date.
