r17: hand-off SDCs that time every port as the project SDC does
=================================================================

The layout is the release 1.0 build of run r15, copied unchanged. Only view
targets were run on it: ``make views_sdc`` for each mode and corner, then
``make views_sdc_compare NUM_CORES=4``, once on the hand-off SDCs written by
the release 1.0 scripts and once on those written by the scripts of commit
8f35f02.

Cause
-----

The hand-off SDC holds the clock arrival at the reference register in every
port delay, late for ``-max`` and early for ``-min``. That is right for a
path timed against its clocks, but the register-port crossing is bound by
``set_max_delay -ignore_clock_latency`` between ``cfg_clk`` and
``core_clk``, and OpenSTA then ignores the reference register's arrival as
well. In the functional mode chain 15 ends on a ``cfg_clk`` flop, so the
only path to ``scan_out[15]`` falls under the bound to ``core_clk``. The
project SDC then counts the 283.6 ps output budget from the clock edge
itself. The release 1.0 hand-off SDC had subtracted the late reference
arrival from the budget, which gave the port that much more setup slack: 334.16 ps at
SS, 248.81 at TT and 202.10 at FF on this layout (run r10 had 323.1, 241.0
and 194.3 on its own layout). The ``cfg_clk`` clock port, whose slack is that
of its worst path, moved with it.

The resets were already held as the project SDC holds them: their
``set_max_delay -ignore_clock_latency`` bounds and hold false paths are
written unchanged, and neither reset has a port delay with a reference pin.
The crossing bounds and their hold false paths were unchanged too.

Fix
---

After resolving the project SDC, ``flow/views_sdc.tcl`` searches for paths
under each crossing bound that ignores clock latency. It takes the outputs
whose ``-max`` delay has a reference pin on the capturing clock, and the
inputs whose delay has one on the launching clock. ``flow/views_sdc.py``
then gives every port found a bound of its own, corrected by the reference
arrival, which outranks the clock-to-clock bound:

::

   set_max_delay -ignore_clock_latency -from [get_clocks {cfg_clk}] -to [get_clocks {core_clk}] 709.0000
   # The bound above ignores clock latency, so it also drops the reference arrival that the port delays hold.
   # Each port on a path under it gets a bound of its own, corrected by that arrival.
   set_max_delay -ignore_clock_latency -from [get_clocks {cfg_clk}] -to [get_ports {scan_out[15]}] 374.8354

The search found ``scan_out[15]`` alone in the functional mode at every
corner (374.8354 ps at SS, 460.1862 at TT, 506.8971 at FF) and no port in
the shift mode, which has no crossing bound. The script fails when a port is
found whose delay it can't correct, when a bound that ignores clock latency
names a port with a reference pin, or when a lower bound ignores clock
latency. Apart from that one line, each of the six new files equals the
release 1.0 file line for line, comments aside. The fix lies in the view
scripts alone, so a later speed grade gets it with its own SDCs.

The scan outputs carry data only in shift, but they stay timed in the
functional mode. The specification's limits give every port a budget of 40%
of the period in both modes, and sign-off checked the block that way, so the
top times the ports as they were signed off and keeps their hold check. The
project SDC now says so in a comment above the scan port delays.

Compare
-------

``make views_sdc_compare`` times the final netlist with its SPEF under the
project SDC and under the hand-off SDC of each mode at SS, TT and FF, with
each corner's Liberty set, in 12 OpenROAD sessions of one thread, four at a
time (about 3 min 10 s). It fails if a port's setup or hold slack differs by more
than 0.5 ps, if a port is timed under one SDC only, or if a session ends in
error, prints a warning other than the kit's STA-1212, or leaves its slack
list without the end mark. The reports are in
``build/views/sdc_compare_r15/compare.rpt`` and
``build/views/sdc_compare/compare.rpt``.

On the release 1.0 hand-off SDCs (``HANDOFF_SDC`` set to that build's
``views/sdc``) it failed:

::

   func SS: 446 ports
     cfg_clk setup: project +177.26, hand-off +392.41, differs by +215.15 ps
     scan_out[15] setup: project +177.26, hand-off +511.42, differs by +334.16 ps
   ...
   FAIL func SS: 2 port differences in 446 ports
   FAIL func TT: 2 port differences in 446 ports
   FAIL func FF: 2 port differences in 446 ports
   PASS shift SS: 0 port differences in 446 ports
   PASS shift TT: 0 port differences in 446 ports
   PASS shift FF: 0 port differences in 446 ports

On the new hand-off SDCs it passed:

::

   PASS func SS: 0 port differences in 446 ports
   PASS func TT: 0 port differences in 446 ports
   PASS func FF: 0 port differences in 446 ports
   PASS shift SS: 0 port differences in 446 ports
   PASS shift TT: 0 port differences in 446 ports
   PASS shift FF: 0 port differences in 446 ports

The largest difference of any port was 0.0005 ps, in setup
(``csr_rdata[17]`` at SS in the functional mode). With ``HANDOFF_SDC``
naming a folder that does not exist, the compare of the functional mode at SS
failed with ``FAIL func SS: could not be compared``, and the session's error
was shown.

Port slack at SS, in ps, from the two compare runs:

================  =====  ========  =====================  =============
Port              Check  Project   Hand-off, release 1.0  Hand-off, r17
================  =====  ========  =====================  =============
``scan_out[15]``  setup  +177.26   +511.42                +177.26
``scan_out[15]``  hold   untimed   untimed                untimed
``core_rst_n``    setup  +63.65    +63.65                 +63.65
``core_rst_n``    hold   untimed   untimed                untimed
``cfg_rst_n``     setup  +1978.54  +1978.54               +1978.54
``cfg_rst_n``     hold   untimed   untimed                untimed
================  =====  ========  =====================  =============

These are the functional mode's figures. The hold checks are false paths
under both SDCs. In the shift mode, at SS, ``scan_out[15]`` has +5717.45 ps
setup and +222.52 ps hold, ``core_rst_n`` +3780.05 ps and ``cfg_rst_n``
+3978.54 ps setup, under both SDCs.

Sign-off
--------

The project SDC changed by its new comment only. ``signoff run
signoff/nlf.toml -j 4 --only sdc,constrained,exceptions --out
build/signoff-sdc`` passed on it in 20 minutes:

::

   PASS  exceptions   3 of 3 items passed, 1209 s
   PASS  constrained  19 of 19 items passed, 1209 s
           note: timed by set_max_delay alone, with no port budget: cfg_rst_n, core_rst_n
   PASS  sdc          21 of 21 items passed, 1209 s
   SIGNOFF PARTIAL nlf (not signed off): 3 passed; not run: lock, design, ...

The other checks, slack among them, were not run, since no constraint
changed.

Not checked
-----------

* The timing views still carry no reset or crossing bounds, and the
  port bound of ``scan_out[15]`` was not read back on a timing view. Only
  the flat netlist was timed under the hand-off SDCs.
* Each hand-off SDC was read in OpenROAD only, not in another timer.
* The search for ports under a crossing bound was seen to find
  ``scan_out[15]``. Inputs under such a bound, and a port with paths both
  inside its own clock and across the bound, do not occur in this design,
  so those branches of the scripts never ran.
* The compare was seen to fail on the release 1.0 SDCs and on a missing SDC.
  A slack list cut short, an unparsed line and a warning in a session are
  failures by construction, but none was provoked.
* ``make views_sdc`` was run as six make calls of one mode and corner each,
  four at a time with ``NUM_CORES=1`` and the last with ``NUM_CORES=4``, not
  as one call. The functional sessions took about 100 s each and the shift
  sessions 70 to 80 s.
