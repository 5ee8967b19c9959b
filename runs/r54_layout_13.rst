r54: first layouts of release 1.3, both grades
==============================================

The changes of runs r48 to r53 were put together and both grades were built
from RTL to GDS with ``make final`` (7 threads), then checked with the
project's scripts and with sign-off for timing, power and drop. Putting them
together needed five fixes before the numbers below:

* The scan chains are stitched again after the tree (run r50), and that
  step stopped on the spare flops (run r51), whose clock pins are tied. The
  spare flops are now left out of the scan flops.
* The restitch traces the old chains through buffers and inverters. The
  speed grade's placement repair had put a CKINVDCx20 pair on one scan hop,
  which cut chain 1 to one flop, and the step stopped on the count. Clock
  inverters are now followed too.
* The placer moved the port buffers up to 63 um from their pins, and the
  repairs rebuffered ``scan_en`` ahead of its new buffer, which the
  resizer's buffer removal then took out (``make port_buffer_check``
  failed). The port buffer step now moves every input's buffer back beside
  its pin and sets the net from the pin dont_touch.
* The Vt recovery timed its own extraction, which leaves out the via
  resistance, and read the constraints before the wires, so that the port
  delays took their reference registers from estimated arrivals. It read
  the worst setup path 5.4 ps better than the final report. It now times
  the SPEF of the final report's extractor, read before the SDC. Its port
  paths still read up to 3.6 ps better than the final report, which takes
  each corner in a session of its own (``out_data[27]`` of ``nlf_p8``), so
  its setup target is 16 ps.
* The repairs after the tree and after global routing used SLVT cells
  freely. With the wire estimates fitted to the extraction (run r49) and a
  setup margin of 10 ps, ``nlf`` held 7.04% SLVT after routing, over the
  6% target; margins of 5 ps and 0 gave 7.17% and 5.64%, the latter with
  +8.3 ps of setup. The repairs now keep off the SLVT cells
  (``REPAIR_DONT_USE``), and the routed layout holds 1.33% SLVT, all of it
  from synthesis, with +26.3 ps of setup at the recovery's start.

The layouts below are ``build/v16`` and ``build/p8/v16``, built from the
configuration of the commit that adds this record.

Results
-------

=====================================  ================  ================  ================  ================
Figure                                 ``nlf`` 1.2       ``nlf`` 1.3       ``nlf_p8`` 1.2    ``nlf_p8`` 1.3
=====================================  ================  ================  ================  ================
Placed cells (standard cells)          88,784            87,666            120,841           117,714
Spare cells (clusters)                 0                 540 (54)          0                 700 (70)
Hold buffers                           3,858             1,632             6,125             1,955
Setup SS, func, sign-off               +13.9 ps          +15.9 ps          +12.6 ps          +16.0 ps
Setup TT / FF, func, sign-off          +118.5 / +173.6   +112.6 / +167.3   +109.4 / +156.5   +111.6 / +159.6
Hold SS / TT / FF, sign-off            +24.5/+16.2/+9.0  +26.7/+16.7/+9.8  +16.6/+13.2/+8.7  +25.0/+17.3/+9.1
SLVT after routing, before recovery    11.20%            1.33%             11.46%            1.39%
SLVT / LVT / RVT, final                2.87/7.15/90.0%   0.73/10.57/88.7%  3.21/7.04/89.8%   0.83/11.31/87.9%
Cell leakage TT / SS                   86.5 / 715.0 uW   47.9 / 494.9 uW   135.8 / 1080.2    67.8 / 684.5 uW
Flow against sign-off, setup SS        +9.1 / +17.8 ps   +14.3 / +15.9 ps  +24.1 / +28.0     +15.7 / +16.0 ps
Flow against sign-off, hold FF         +2.2 / +9.0 ps    +9.8 / +9.8 ps    +8.4 / +8.7       +9.1 / +9.1 ps
Farthest register from a spare         -                 21.09 um          -                 26.79 um
Power at TT, sign-off                  66.266 mW         66.283 mW         82.866 mW         81.756 mW
Static drop, VDD / VSS                 1.59 / 1.65%      not run           2.04 / 2.35%      1.81 / 1.70%
=====================================  ================  ================  ================  ================

The 1.2 columns are the release runs r46 and r47, with the hold buffers of
the 1.1 flow layouts that the ECO kept (runs r28 and r30) and the flow's
figures of the 1.1 final reports (run r49). The 1.3 flow figures are ``make
mode_timing``; the sign-off figures are ``signoff run signoff/nlf.toml -D
flow=build/v16 --only slack,electrical,power`` (``nlf_p8.toml`` and
``build/p8/v16`` for the speed grade), taken from its timing
tables. Both modes give the same hold; setup in the shift mode is over
+3.7 ns in both. Leakage is ``make leakage``, the Vt mix ``make vt_mix``.

Hold buffers by class (``make hold_buffers``), the 1.1 layouts rebuilt from
commit 2487b8b against these:

=================================  ========  ========  ==========  ==========
Class                              nlf 1.1   nlf 1.3   nlf_p8 1.1  nlf_p8 1.3
=================================  ========  ========  ==========  ==========
Scan path in one clock             2,468     30        4,075       65
Port path                          772       806       854         859
SRAM input                         236       205       197         162
Functional path in one clock       225       425       760         723
Between cfg_clk and core_clk       157       166       239         146
Total                              3,858     1,632     6,125       1,955
=================================  ========  ========  ==========  ==========

The scan class fell with the order along the tree (run r50). The functional
class of ``nlf`` grew from 225 to 425; its paths are mostly under one clock
gate with a median clock term of 43 ps, and were not looked into further.

Checks on these layouts: ``make port_gate_check``, ``make
port_buffer_check`` (232 data inputs buffered beside their pins),
``make spare_report`` and ``make leakage`` pass for both grades, and ``make
lef_compare`` on the new ``nlf`` abstract reads it equal to release 1.2's
(it is the same file byte for byte). On the first integrated ``nlf`` layout,
the one with a recovery target of 12 ps, sign-off's ``clocks``,
``constrained``, ``structure``, ``equiv``, ``routing``, ``grid``,
``placement``, ``slack`` and ``electrical`` all passed with the spare flops
in place (``build/signoff/nlf-r54``).

The speed grade's drop is sign-off's ``ir`` check on ``build/p8/v16``
(``--only ir``). Its peaks now lie at core_clk tree buffers in the middle of
the MAC area, no longer at the east row ends (``doc/nlf_p8_drop.png``,
``make drop_picture``).

Views
-----

``make views_abstract views_timing views_sdc views_copies`` wrote both
grades' views from these layouts. Both abstracts equal release 1.2's byte
for byte (``make lef_compare``: obstructions on 15 layers, changed on 0).
``make views_rename_check`` passed 10 of 10, ``make views_sdc_compare``
found 0 port differences in 446 ports in each mode and corner, and ``make
views_readback`` passed for both grades.

What is open
------------

* ``nlf``'s power at TT is 66.283 mW against its goal of 66.266 mW, the
  release 1.2 figure: 0.017 mW over, while the cell leakage fell by 38.6
  uW. The cause was not found; candidates are the 172 port registers of the
  framer, which run ungated while the loader's clock runs, and the longer
  scan hops. It stands in ``signoff/pending``.
* No whole sign-off ran on either grade, and neither was released. The
  drop of ``nlf`` was not measured on the new layout.
