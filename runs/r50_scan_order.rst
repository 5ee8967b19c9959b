r50: scan chains ordered along the clock tree
=============================================

Cause
-----

The chains are stitched by location after the first global placement, before
the clock tree exists. The serpentine puts flops next to each other in the
chain that the tree builder later hangs under different clock gates and leaf
buffers. On such a scan hop the launch and capture clock paths part high in
the tree, so CRPR gives back only the derates of the short common part, and
the hold check sees the 5% early and late derates of nearly the whole
latency. The census of the release 1.1 flow at commit 2487b8b classed 2,468
of the 3,858 hold buffers of ``nlf`` as scan paths in one clock, 2,428 of
them between flops under different clock gates. Their median skew was 1.5 ps,
and their median clock term with derates and CRPR 41.2 ps. For 2,010 of them
the path would have met the repair margin without that clock term. The speed
grade showed the same, with 4,075 of 6,125 buffers on scan paths.

Fix
---

``flow/scan_restitch.tcl`` stitches every chain again in the tree stage,
after the clock tree and the SRAM clock buffers and before the timing
repair. It walks each clock's tree depth first from the clock port. At each
clock net it takes the nearest flop or the nearest branch next (the distance
to a branch is the distance to the box around its flops) and finishes a
branch before it leaves it. The flops under one clock net therefore follow
each other, and the branches under one gate come before the walk leaves the
gate. The walk is then cut into chains as the placement's stitch cuts its
serpentine. The stitch keeps the 16 chains and their ports, the balanced
lengths (1,620 and 1,621 flops for ``nlf``, 2,059 and 2,060 for
``nlf_p8``), the head and tail flops nearest the scan pins, each
synchronizer's first stage directly ahead of its second and never at a chain
end, the one lockup latch where chain 15 passes to ``cfg_clk``, and the
scan_in and scan_out buffers. The buffers that the placement's repair had
put on the old scan hops alone are removed with their nets. The script then
traces every chain from its scan_in buffer and stops the build unless the
chains hold every scan flop once, in the order written. That trace was seen
to fail on a copy of the tree stage's database with the scan inputs of two
flops swapped. The script also rewrites the
chain order file for the shift simulation. The procedures that both stitches
use are in ``flow/scan_procs.tcl``. Moving them there left the placement
unchanged: ``3_place.odb`` has the same digest before and after, in both
grades.

The restitch prints the hops of both orders at the tree stage's placement,
counted by how many tree levels above the flops their two clock paths part
(``nlf``)::

   scan_restitch: placement order, 54640 um of hops, 9227 hops on one clock net, 10535 branching 1 level up, 3142 2 levels up, 3006 3 or more
   scan_restitch: old chains taken apart, 1 lockup latch and 61 buffers removed
   scan_restitch: clock tree order, 65599 um of hops, 22533 hops on one clock net, 2970 branching 1 level up, 320 2 levels up, 87 3 or more

CRPR is on by default in the flow's timer, in OpenROAD and in OpenSTA, and a
search of the project's and the flow's scripts found none that turns it off. The tree stage now stops, and
the hold buffer census fails, if it is off. The census was seen to fail with
it turned off on the baseline layout.

Runs
----

Baseline: commit 2487b8b, ``make final NUM_CORES=2`` (``build/before/nlf``)
and ``make final GRADE=p8 NUM_CORES=2`` on an export of the commit. After: commit f415fab, ``make final
NUM_CORES=2`` (``build/flow``) and ``make final GRADE=p8 NUM_CORES=2``
(``build/p8/flow``). Later commits change comments, documents and the census
only. Each build was followed by ``make hold_buffers``.

Hold buffers of ``nlf`` by class:

============================  ==========  ==========
Class                         2487b8b     f415fab
============================  ==========  ==========
Scan path in one clock        2,468       47
Port path                     772         768
SRAM input                    236         278
Functional path in one clock  225         173
Between cfg_clk and core_clk  157         164
All                           3,858       1,430
After the clock tree          2,312       886
After global routing          1,546       544
============================  ==========  ==========

Hold buffers of ``nlf_p8`` by class:

============================  ==========  ==========
Class                         2487b8b     f415fab
============================  ==========  ==========
Scan path in one clock        4,075       95
Port path                     854         839
Functional path in one clock  760         755
Between cfg_clk and core_clk  239         192
SRAM input                    197         182
All                           6,125       2,063
After the clock tree          3,750       1,455
After global routing          2,375       608
============================  ==========  ==========

That is 62.9% fewer for ``nlf`` and 66.3% fewer for ``nlf_p8``, against the
target of 35% (at most 2,507 and 3,981).

The new order is longer, because the walk finishes a branch before it moves
on. The routed total grows by about 2%:

============================  ==========  ==========  ==========  ==========
Wire                          ``nlf``     ``nlf``     ``nlf_p8``  ``nlf_p8``
                              2487b8b     f415fab     2487b8b     f415fab
============================  ==========  ==========  ==========  ==========
Scan hops, flop to flop (um)  54,640      65,599      64,006      85,514
Routed total (um)             676,275     690,075     952,846     976,337
============================  ==========  ==========  ==========  ==========

The hop lengths are Manhattan distances between consecutive flops at the tree
stage's placement of the f415fab builds, which is the same for both orders.
The routed totals are the detailed router's.

Sign-off of the f415fab layouts, ``flock /tmp/signoff.lock signoff run
signoff/nlf.toml --only slack --out build/signoff/scan`` and the same with
``signoff/nlf_p8.toml`` and ``build/signoff/scan_p8``::

   nlf     PASS  slack        42 of 42 items passed, 206 s
           figures: period_ns=0.709 setup_slack_ns=0.011428 hold_slack_ns=0.009707
   nlf_p8  PASS  slack        42 of 42 items passed, 274 s
           figures: period_ns=0.709 setup_slack_ns=0.013895 hold_slack_ns=0.009532

=============  ===========  ===========
Slack (ps)     ``nlf``      ``nlf_p8``
=============  ===========  ===========
Setup, SS      +11.4        +13.9
Setup, TT      +110.3       +117.6
Setup, FF      +166.4       +163.6
Hold, SS       +26.9        +25.7
Hold, TT       +15.6        +15.4
Hold, FF       +9.7         +9.5
=============  ===========  ===========

Release 1.1 was signed off at +17.8 ps (``nlf``) and +28.0 ps (``nlf_p8``)
of setup and +9.0 ps of hold in both grades (runs r38 and r39). Hold is the
same in the functional and the shift mode at every corner, and its worst
paths at TT and FF still end on scan inputs, at the repair's 10 ps margin.
Setup at SS is 6.4 ps (``nlf``) and 14.1 ps (``nlf_p8``) below release 1.1.
The worst path of ``nlf`` runs from ``out_ready`` to the packer's
``out_valid`` register, and that of ``nlf_p8`` from a MAC lane's bank
register to a requant lane's sum register. No run separated how much of
that the new order caused and how much the different hold buffering and
legalization did.

``make scan_shift NUM_CORES=2`` gave 34 passed, 0 failed in both grades: all
16 chains shift at 0 and 3 ns of ``cfg_clk`` lag, and the lockup latch
passes. ``make check_floorplan`` passed every check in both grades. Its chain
check reads the placed design, whose chains are the placement's. On the final
DEF it passed for ``nlf``. For ``nlf_p8`` it failed (``scan_in[15] reaches no
scan input``) because the check follows at most eight buffers from a port,
and the final layout has the scan_in buffer and seven hold buffers ahead of
the head flop of chain 15. The shift simulation of that netlist passes.

Remaining classes
-----------------

Port paths are now the largest class. Of them, 617 (``nlf``) and 662
(``nlf_p8``) end in the input framer, whose inputs have a minimum delay of 0
from the mean clock latency. Their median clock term is 25 to 29 ps, but only 14
(``nlf``) and 5 (``nlf_p8``) of them would meet the margin without it, so their cause is the short data
path against the specification's input delay and not the order. The scan
inputs take 48 (``nlf``) and 74 (``nlf_p8``) of them, because each chain
starts on the flop nearest its pin. The SRAM inputs carry a median clock term
of 56 to 61 ps, because each macro's clock buffer is fed high in the tree and
shares little of the register's clock path. The crossing class times
``cfg_clk`` against ``core_clk`` in the shift mode, where the two clocks
enter by different ports and share no clock path, so CRPR cannot apply. None
of these was changed.

Open
----

* A new layout of either grade no longer matches the release 1.1 digests in
  ``flow/frozen_nlf.sha256`` and ``flow/frozen_p8.sha256``, so ``make eco``
  and ``make signoff`` stop at the digest check. Release 1.3 needs the ECO
  and its digests moved to the new layout.
* The whole sign-off, the views, ``make equiv`` and ``make reset_check``
  were not run on these layouts.
* The walk picks the nearest flop or branch greedily. Hop length grew by 20%
  (``nlf``) and 34% (``nlf_p8``); a better tour inside each clock net was not
  tried.
* Setup at SS fell by 6.4 ps (``nlf``) and 14.1 ps (``nlf_p8``) against
  release 1.1, and its cause was not separated.
