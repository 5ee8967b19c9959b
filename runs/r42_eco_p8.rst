r42: ECO of nlf_p8 on the release 1.1 layout
============================================

The start is the release 1.1 layout of ``nlf_p8`` as the release run r39
built it from commit 10d157b. ``make eco GRADE=p8`` found its final DEF, GDS
and netlist equal to the committed digests in ``flow/frozen_p8.sha256``, ran
``flow/eco.tcl`` on its routed database and the SPEF of its final report, and
then the flow's final report and GDS merge in ``build/p8/eco``. The ECO took
7 minutes at 4 threads, and the same ECO at 6 threads gave a byte-identical
DEF, GDS and netlist. The views were written from the ECO with ``make views
GRADE=p8 FLOW_BUILD=build/p8/eco`` and committed at 0a2c96e.

The whole sign-off ``signoff run signoff/nlf_p8_eco.toml --record -j 6`` was
started and had passed its frozen, rtl equivalence and LVS items when the
machine stopped. Its report and the build were lost, so this run has no
sign-off figures and wrote no rows to ``runs/signoff.csv``. The sign-off of
this ECO is that of the release run of 1.2, which repeats the ECO from a
clean checkout. The log excerpts below were not kept either: the figures
are those read from the ECO's log and reports before the stop.

Edits
-----

* Vt recovery: 26,913 cells swapped, 7,861 SLVT to RVT, 16,944 LVT to RVT
  and 2,108 SLVT to LVT, with the swaps on missing paths taken back step by
  step as for ``nlf`` (run r41). Clock network cells were left as they were.
* Port buffer: ``scan_en`` alone, which had five loads, now drives one
  ``BUFx4f_ASAP7_75t_L`` beside its pin. ``make port_buffer_probe GRADE=p8``
  gave 36,990 pins driven by ``scan_en`` after the placement's port buffering
  with the case analysis held, and 1 with it removed.
* Placement: no start cell moved. Routing: the two ``scan_en`` nets routed
  again, 0 router violations.
* The router's timer at the end, on the flow's own extraction: setup at SS
  12.01 ps, hold at FF 8.50 ps.

Project checks
--------------

All ran on the ECO's files (``FLOW_BUILD=build/p8/eco``) and passed:

* Leakage against the release 1.1 DEF (``make leakage``): 135.8 uW against
  322.3 uW at TT (57.87% less), 1080.2 uW against 2270.3 uW at SS (52.42%
  less), each against a bar of 30%.
* Vt mix: SLVT 3.21%, LVT 7.04%, RVT 89.75% (release 1.1: 11.46%, 19.32%,
  69.22%). Idle ratio 7.32%.
* ``make views_readback GRADE=p8``: PASS. The largest port difference is
  1.0 ps (``out_data[130]`` hold at SS), the bounded ports agree within
  0.4 ps, and ``scan_en`` with ``scan_en`` free reads 0.4 ps for setup and
  0.1 ps for hold at worst (run r40 read 6.6 ps and 3.0 ps on the 1.1 views).
  The ``scan_en`` hold check at the block reads -30.8 ps at SS against the
  SDC's ``-min`` delay of 0.
* ``make views_sdc_compare``: 0 port differences. ``make scan_shift``: 34
  passed, 0 failed. ``make reset_check``: 16 passed. ``make equiv``:
  EQUIVALENT. ``make views_rename_check``: 10 passed, 0 failed.
* ``make integration GRADE=p8``: the clock arrival at every corner equals
  that of run r37.

Not run to the end here: the whole sign-off, the release bars and a ``make
signoff GRADE=p8`` from a clean checkout.
