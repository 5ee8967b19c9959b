r01: first placement at P = 8
=============================

The first complete RTL at P = 8 was synthesized and placed with the flow of
commit c2fc73f (``make place``, 4 threads).

===========================  ============
Figure                       Value
===========================  ============
Synthesized cells            101,537
Registers                    32,203
Clock gates (35 in the RTL)  3,955
Placed cells (no taps)       109,955
Core                         276.21 x 184.14 um
Utilization                  63.9%
WNS / TNS, slow corner       -152.0 / -5,048 ps, 189 endpoints
Vt mix (cells)               SLVT 5.7%, LVT 21.4%, RVT 72.9%
===========================  ============

The cell count is 37% over the estimate of about 80,000 placed cells and at
the edge of what the sign-off run fits on the build machine. The registers
are the cause: the MAC lanes hold 7,168, each line-buffer window store about
4,900 (two windows of 3 (P + 4) words of 64 bits) and the requant lanes 3,544.

The worst paths:

* ``u_packer.header_count`` (-152 ps): a 3-bit count mapped to a chain of
  full-adder cells.
* ``u_core.u_sequencer.stage_tap`` to every lane's ``operand_q`` (-100 ps,
  about 150 endpoints): one select register decoded for all lanes.
* ``in_valid`` to the loader's registered ``in_ready`` (-61 ps).
* ``u_core.scale_q`` to every requant lane (-61 ps): fan-out 24.

Decision: the lane count is set from the cell count first (run r02), and
the paths are fixed in the RTL after that.
