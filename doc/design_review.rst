Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and a second set of cases was later found by
reading the plan against the requirements. Each finding below has a failing
case, a severity, the fix taken, and the test or run that covers it. Test
names are runs of the top-level testbench (``+test=NAME``) unless stated
otherwise; run records are in ``runs/``.

======  ========  =====================================================  ============================================  ================================================
ID      Severity  Failing case                                           Fix                                           Covered by
======  ========  =====================================================  ============================================  ================================================
DR1     high      A line-buffer window (30 or 36 words from a            Every window store is double-buffered; a       ``workload``: ``FIGURE block_cycles`` and
                  single-port ring) cannot be fetched inside a 9-cycle   layer-2 or layer-3 window is fetched while a   ``latency_cycles`` against the goals
                  group, so layer-3 groups wait and a block takes about  layer-2 group runs; layer 1 reads the tile     ``lane_cycles_per_block`` and
                  56,700 cycles                                          buffer and goes anywhere                       ``latency_over_compute_cycles``
DR2     high      A core reset clears the acknowledge of a served        The core's request synchronizer has no        ``handshake``: a core reset at each phase of a
                  access before the port sees it, so the held request    reset; a core reset clears the acknowledge    handshake, every later access checked
                  is served again                                        only while the synchronized request is low
DR3     medium    Gated units get no clock edge during reset, so a       The distributed reset is ORed into every      ``resets``: core reset while a beat is held
                  packer holding a refused beat emits it after reset     instantiated gate's enable                    under back-pressure; the four-state reset check
DR4     medium    One dropped beat shifts the framing of every later     A block ends at ``in_last`` or its 257th      ``framing``: short, long and header-only
                  block                                                  beat; short blocks are padded, extra beats    blocks followed by good blocks, against the
                                                                         dropped, a sticky bit set                     model
DR5     medium    Halo row-store words straddle block columns, so        Each block column owns 11 whole words of      ``edges``: two block rows across all 30 columns,
                  writing column 1 destroys column 2's border            each stored row                               filtered blocks at columns 1, 2, 12, 26, 29
DR6     medium    A block's last partial layer-2 group waits for the     A last group carries its lane count;          ``workload`` (latency of one block from idle)
                  next block's layer-1 rows                              readiness and fetches cover valid lanes       and every run draining to idle
DR7     medium    At P = 10 a layer-1 group writes 10 ring words in 9    Consecutive layer-1 groups are issued at      ``tests/run_lanes.sh``: the testbench built at
                  cycles                                                 least P cycles apart                          P = 4 and P = 10
DR8     medium    A one-stage 8 x 8 multiply needs more SLVT than the    Carry-save product register, final add        placed timing at the slow corner with the Vt
                  Vt mix allows                                          merged into the accumulate, four-stage        mix of the same database (runs r02, r03)
                                                                         requantization
DR9     medium    A registered ``out_ready`` cannot run a valid/ready    ``out_ready`` drives the hold select of the   ``backpressure`` (two seeds): no beat lost or
                  output                                                 output registers                              repeated
DR10    medium    Static drop does not close at 3% with point feeds      SRAM clocks gated by chip enable; each bump   ``make ir_early`` on the placed database
                                                                         fed along the M9 straps under its pad;        (2.59%) and sign-off ``ir`` (1.71%, run r06)
                                                                         denser straps over the MAC array and the
                                                                         tile macros
DR11    high      After a core reset in mid-block the upstream stage     Both stream neighbours abandon their block    ``resets``: ``in_ready`` stays low after a core
                  still offers pixel beat 101, which the loader takes    on a core reset and restart at a header;      reset, with pixel beats offered, until
                  as a header                                            ``in_ready`` stays low until CTRL.run is set  CTRL.run is set; then the model's blocks pass
DR12    high      A reset that falls just before a clock edge reaches    An ordinary flip-flop follows each reset      the reset structure in the RTL
                  SRAM controls and clock-gate enables in mid-cycle      synchronizer and only its output is           (``nlf_reset_sync``); sign-off ``crossings``
                                                                         distributed                                   (reset scheme)
DR13    medium    It is open whether a core reset keeps thresholds and   Every register's reset value is stated;       ``registers`` and ``resets``: reset values read
                  parameters; cleared parameters give unfiltered         thresholds and parameters reset to 0 and      back after a core reset; the model's phase
                  output without an error                                must be written again before CTRL.run         after a reset reloads them and keeps weights
======  ========  =====================================================  ============================================  ================================================

Noted, not a fault: the throughput ceiling 394,960 / P keeps the stated 12%
real-time margin at P = 8 (49,370 cycles); the ideal schedule is 49,050.

Speed grade
-----------

These findings concern the speed grade ``nlf_p8`` at P = 8.

======  ========  =====================================================  ============================================  ================================================
Ref     Severity  Finding                                                Resolution                                    Test or run
======  ========  =====================================================  ============================================  ================================================
DR14    high      The P = 8 schedule has 0.65% of margin and had never   The workload was run at P = 8 first: 49,050   ``workload`` at P = 8 (run r19) and the goals
                  been run                                               cycles a block, exactly the MAC count, and    ``bench_lanes`` and ``frames_per_second_1080p``
                                                                         56.4 frames a second                          of the speed grade; CI runs the testbench at P = 8
DR15    high      The tap select, scale and weight broadcasts to eight   Operand selects registered a cycle ahead in   synthesis estimate (run r21); placed timing
                  lanes miss 709 ps                                      each window and lane; each requant lane has   at SS at P = 8, -14.5 ps, 2.0% of the period
                                                                         its own scale and shift; the weight word is   (run r29); the testbench at P = 5 and P = 8
                                                                         left as it is (no failing path at layout);    with unchanged cycle counts; ``nlf`` signed
                                                                         setup repaired at the speed grade's           off again at the new RTL (runs r28, r31)
                                                                         placement for the paths of x1 cells left
DR16    medium    The routed P = 8 block is near the sign-off            The first whole sign-off of the speed grade   the first whole sign-off of ``nlf_p8`` and its
                  machine's memory                                       runs alone with 4 jobs and its peak memory    peak memory (run r26); 28.9 GB of machine
                                                                         sets the job count of later runs (6 jobs)     memory at 6 jobs (run r30)
DR17    medium    The tile-window band is sized for five lanes           A floorplan of its own: 34.56 um band sized   global route: 0 overflow, tightest area 94%
                                                                         from the P = 8 net count, tile row lifted     (93% with the 30% reserve) and the congestion
                                                                         17.28 um off the south edge; the band's       picture (run r22); with the placement repair
                                                                         south end capped at 45% density during        93% and 92% (run r29)
                                                                         global placement
DR18    medium    The speed grade's outline is not bounded               Outline set by the 1.0 rule at the first      the specification's limit ``die_area_um2`` of
                                                                         placement: 692 rows of 5,190 sites, die       the speed grade, at most 53,378 um2 (runs r20,
                                                                         282.42 x 189.00 um (53,377 um2)               r30)
DR19    high      The speed grade has no hand-off views, and views       Views of the speed grade with the LEF         ``make views_rename_check``, seen to fail on
                  named ``nlf`` would clash with ``nlf`` in one chip     macro, Liberty cell, GDS top cell and         ten planted faults, and ``make
                  library                                                netlist module named ``nlf_p8``; the GDS,     views_sdc_compare GRADE=p8``, 0 port
                                                                         netlist and SPEF differ from the signed-off   differences (run r33); sign-off ``rebuilt``
                                                                         files in that name alone
DR20    medium    ``out_ready``'s hold arc reads 5.1 ps pessimistic at   The views are written with the router's       ``make views_readback``: -0.7 ps largest port
                  SS in the view, over the read-back's 5 ps tolerance    joint-input timing off, so that the writer    difference at SS (run r34)
                                                                         times gates as the sign-off timer does
DR21    medium    The shift views are read back with ``scan_en`` free,   The kit's clock gates are read with the       ``make views_readback``: the shift mode with
                  and the hand-off shift SDCs count from another         open-gate condition taken out, as sign-off    ``scan_en`` held, within 0.7 ps; ``make
                  reference register than sign-off (8.3 ps)              does, for the hand-off SDCs, their compare    views_sdc_compare`` within 0.0005 ps (run r34)
                                                                         and the read-back; the shift view is written
                                                                         with ``scan_en`` held
DR22    medium    No crossing bound is read back on a timing view, and   Every port under a bound of the hand-off      ``make views_readback``: both resets and
                  ``scan_out[15]``'s arc holds the ``cfg_clk`` latency   SDC is judged on the wrapper that             ``scan_out[15]`` within 0.1 ps of the flat
                  inside the block                                       instantiates the view; its arc is written     layout, each timed by its bound (run r34)
                                                                         with ideal clocks
DR23    low       The reset arcs read up to 5.4 ps pessimistic           Each bounded port's ideal model takes the     ``make views_readback``: resets within 0.1 ps
                                                                         propagated clock slew at its register, which  (run r34)
                                                                         sets the recovery time
DR24    medium    The ``scan_en`` setup arc of the ``nlf_p8`` shift      Open, listed as a miss: the resistance of     ``make views_readback GRADE=p8`` fails on it;
                  views reads 6.6 ps pessimistic at SS with ``scan_en``  the long net behind the pin is beyond a       the net's resistance tree and the paths flat
                  free                                                   Liberty view; the guide gives the flat hold   and in the view (run r40)
DR25    medium    The mutant check at P = 8 leaves 3 of all and 4 of     All seven proved equal at P = 8, 17, 90 and   ``make survivors GRADE=p8``: 20 passed, 0
                  control mutants; 90 and 94 are not survivors at P = 5  94 under new lemmas on even group counts      failed, each proof's bad input seen to fail
                                                                         and a shared ring RAM                         (run r35)
DR26    low       The speed grade's drop rose from 1.93% to 2.38%        Traced to the east row ends, fed by one M5    the drop maps of runs r26 and r30 (run r36)
                                                                         strap pair from one side, where clock leaf
                                                                         buffers landed; the grid was left, since the
                                                                         drop meets its limit
DR27    low       The placement can't be read by unit                    ``make unit_picture`` colours each grade's    ``doc/nlf_units.png`` and
                                                                         final placement by unit                       ``doc/nlf_p8_units.png`` (run r36)
DR28    low       ``nlf``'s SLVT share rose from 4.66% to 11.20% at the  Traced to the last round of the timing        Vt counts at every stage and a replay of the
                  speed grade's RTL                                      repair after the clock tree; the mix meets    clock tree step without that round (run r37)
                                                                         the specification's limits
DR29    medium    The integration notes describe only the 1.0.1          Notes for both grades of release 1.1, with    ``make integration`` and ``make integration
                  layout                                                 clock arrival at each corner                  GRADE=p8`` (run r37)
DR30    medium    ``scan_en`` reaches its loads over an unbuffered 57    The ECO puts a buffer beside every input pin  ``make views_readback``: ``scan_en`` within
                  um net, whose resistance a Liberty view can't carry;   that drives more than one load or a load      0.1 ps (``nlf``) and 0.4 ps (``nlf_p8``) in
                  the placement's port buffering skipped it because the  that is no buffer or inverter, which finds    every mode and corner; ``make
                  functional SDC holds it by case analysis               ``scan_en`` alone in both grades              port_buffer_probe`` shows the cause (runs
                                                                                                                       r41, r42)
DR31    medium    13,007 cells swapped to faster Vt in one late repair   The ECO swaps cells one Vt step slower        ``make leakage`` against the release 1.1
                  round left 78% of ``nlf``'s cell leakage in 11% of     wherever every corner keeps its slack,        layout: 60.9% less at TT and 54.5% at SS
                  its cells                                              taking back the swaps of any path that        (``nlf``), 57.9% and 52.4% (``nlf_p8``); sign-
                                                                         falls below its target                        off setup at SS above +10 ps (runs r41, r44)
DR32    low       No ECO stage works on the routed database              ``make eco`` reads the routed release 1.1     the frozen check of sign-off on both grades:
                                                                         database, edits it, routes only the changed   no start cell moved, logic, clock tree, pins
                                                                         nets and restores the fill                    and outline kept (runs r41, r44)
DR33    low       An ECO could start from a layout other than the        The rebuilt start's DEF, GDS and netlist      ``make eco`` stops on a digest mismatch;
                  released one                                           must equal the committed digests of release   ``tests/layout_digest/run_bad_inputs.py``
                                                                         1.1                                           shows six bad inputs failing
DR34    medium    Vt swaps made inside the incremental global route      The swaps come before the session, since      the ECO log: 2 nets routed again in each
                  session mark every net they touch (43,323) for a new   they keep every outline and pin shape         grade, router violations 0 (runs r41, r42)
                  detailed route
DR35    high      ``in_valid`` reaches the loader's clock-gate enable    The loader's gate opens on the registered     ``make port_gate_check``: 64 enables reached on
                  in one cycle, and the capture that it forms enables    ``in_ready`` or the loader's busy flag. The   the unchanged netlists of both grades, none
                  44 inferred gates of the framer (``out_ready`` 20 of   framer's port registers and the packer's      after the fix, and seven bad netlists caught;
                  the packer's). The path was -59.9 ps in release 1.1    output data are left ungated with a hold      the testbench, mutants and lanes pass; after the
                  before the last repair round, which swapped 13,007     select, and the spill register loads on       tree no second setup round ran and the SLVT
                  cells to faster Vt                                     registered terms                              share fell to 6.06% (run r48)
DR36    high      With CTRL.run set and the source quiet, ``in_ready``   After 16 quiet cycles the loader sleeps:      ``make idle_run``: gate enabled in 5000 of 5000
                  stays high, so the loader's gate stays open and its    ``in_ready`` falls and the gate shuts. A      quiet cycles before the fix, 0 after; the second
                  subtree clocks every cycle. Idle power with run set    register of ``in_valid`` on the free clock    header offered from two cycles before to two
                  was 18.66% of full load, over the 15% limit            ends the sleep, and the first beat then       after the sleep point passes once and matches
                                                                         waits 2 cycles                                the model (run r48)
DR37    medium    The spare flops' clock pins are tied low, so the       Every spare input, CLK included, stays on     sign-off ``clocks``, ``constrained``,
                  timer lists 54 (``nlf``) and 70 (``nlf_p8``)           the cluster's tie-low net, and the flops      ``structure`` and ``equiv`` on both grades'
                  unclocked register pins, which a clock or constraint   stay off the tree; the spare report fails a   layouts with spares; ``make spare_report`` (runs
                  check could reject                                     cluster whose flop is on any other net        r51, r54)
DR38    low       A cluster moved off a macro can stand farther from     The specification no longer rests the 30 um   ``make spare_report`` in CI, every register
                  the registers in the macro's pin channel than the      bound on the grid; the spare report measures  measured: 27.73 um worst in ``nlf_p8`` (run r51)
                  grid's half diagonal allows: 27.73 um in ``nlf_p8``    every register and fails above 30 um
                  between the weight macros
DR39    high      A request that ``cfg_rst_n`` cuts is passed at the     The port registers of address, write enable   ``make csr_reset_cut``: the case driven cycle
                  first edge after the reset with the pins as they       and data load only at the edge that first     by cycle at P = 5, 8 and 10, the reset's fall at
                  are then, after the master, reset with the port, has   samples a request, while the protocol still   10 points of the period and 3 to 5 cycles long:
                  let them go: THRESH1 read ``v ^ 0xA5`` where ``v``     holds the pins; the multiplexer enable keeps  60 of 60 trials wrote THRESH1 before the fix, 0
                  was written, a write that no request named             ``csr_req`` off every clock-gate enable       after (``make csr_reset_cut_bad``, run r55)
======  ========  =====================================================  ============================================  ================================================
