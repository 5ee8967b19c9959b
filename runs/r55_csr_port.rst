r55: register-port fix laid out in both grades
==============================================

The register port's address, write-enable and data registers loaded the pins
in every ``cfg_clk`` cycle. A request that ``cfg_rst_n`` cut right after its
first sample was still passed to the core at the next edge, because the
port's reset is the registered output of its synchronizer, and by then the
master, reset with the port, had let the pins go. The core performed an
access that no request named (DR39). The registers now load only at the edge
that first samples a request, while the protocol still holds the pins
(commit 9b6f120). Synthesis keeps that enable as a multiplexer, because
``csr_req`` reaches it in the same cycle.

``make csr_reset_cut`` drives the case cycle by cycle at P = 5, 8 and 10,
with the reset falling at 10 points of the ``cfg_clk`` period after the
sampling edge, 3 to 5 cycles long, and the free pins random in the reset::

   csr_reset_cut: P = 5, seed 5, 10 fall points in a cfg_clk period of 5.0 ns
   csr_reset_cut: FAIL read cut at 0.250 ns after the sampling edge, reset 3 cycles: THRESH1 0x000000b4, wrote 0x11
   csr_reset_cut: 60 trials, 60 failed        (register port before the fix, each P)
   csr_reset_cut: 60 trials, 0 failed         (fixed register port, each P)

Layouts
-------

Both grades were laid out from RTL to GDS with ``make final NUM_CORES=7``
(``make final GRADE=p8`` for the speed grade) and signed off with
``signoff run ... --only slack,electrical,power``. Two flow faults came to
light on the way, and both are mended in the flow:

* In ``nlf_p8`` the Vt recovery took back every swap of its 100 ps and 70 ps
  thresholds (8,522 and 10,090 cells), because port paths to the framer
  missed with no swapped cell on or beside them. The recovered layout kept
  73.6% RVT and 113.3 uW of cell leakage at TT, and drew 83.197 mW at TT,
  over the goal of 82.866 mW. The step now traces such a miss by halving
  its swaps and takes back only the swap that clears it, three at 100 ps
  and two at 70 ps. RVT rose to 86.9%, leakage fell to 90.8 uW and power to
  82.819 mW, with setup at SS unchanged. ``nlf`` never reached that
  fallback, and its layout built with the change equals the one without it
  (``flow/layout_digest.py``: the layouts are equal).
* The whole sign-off of ``nlf`` (run r57) failed the clock slew limit at
  scan_lockup_15, which the re-stitch after the clock tree had placed 67 um
  from its leaf clock net. The latch is now placed beside the flop that it
  follows. Both grades were laid out again from the clock tree on; run r58
  records those layouts.

=================================  ===============  ===============  ===============  ===============
Figure                             ``nlf`` r54      ``nlf`` r55      ``nlf_p8`` r54   ``nlf_p8`` r55
=================================  ===============  ===============  ===============  ===============
Hold buffers                       1,632            1,497            1,955            1,434
Setup SS, func, sign-off           +15.9 ps         +15.9 ps         +16.0 ps         +12.5 ps
Hold FF, sign-off                  +9.8 ps          +9.3 ps          +9.1 ps          +9.6 ps
SLVT after routing                 1.33%            1.39%            1.39%            3.19%
RVT, final                         88.70%           88.67%           87.86%           73.60%
Cell leakage TT / SS (uW)          47.9 / 494.9     49.4 / 503.1     67.8 / 684.5     113.3 / 1028.8
Power at TT, sign-off              66.283 mW        65.965 mW        81.756 mW        83.197 mW
Farthest register from a spare     21.09 um         20.93 um         26.79 um         28.16 um
=================================  ===============  ===============  ===============  ===============

The ``nlf_p8`` r55 column is the layout before the Vt fix. Both abstracts
equal the released ones byte for byte (``make lef_compare``), and ``make
views_rename_check`` passed 10 of 10 in each grade.
