r09: equivalence of the scanned routed netlist
==============================================

``make equiv`` proves the routed netlist equal to the RTL on a copy in
which each scan flop is replaced by the plain flop that it is with
``scan_en`` low. This run tried to prove the routed netlist with its scan
flops as they are, on the final netlist of main at commit 913ee89 (25,837
scan flops in 16 stitched chains). Each job held ``scan_en`` at 0, took
``scan_out`` off both designs and left the glitch and crossing rule off,
because the block has two clocks. The equivalence tool's job settings and
its exact messages are listed in ``tools/README.rst``.

======  ===========================================  ====  =======  ==========================
Job     Change                                       Exit  Wall     Result
======  ===========================================  ====  =======  ==========================
1       none, registers free (replace mode)          2     603 s    INCONCLUSIVE, no relation
                                                                    between the registers
2       registers paired by name (strict mode)       2     55 s     INCONCLUSIVE, registers
                                                                    without partner
3       one sweep over paired points                 4     0 s      job refused, needs paired
                                                                    registers
4       search of moved registers only               2     6 s      INCONCLUSIVE, no proof
5       both resets named, held for 4 cycles         2     641 s    INCONCLUSIVE, budget
6       ``scan_in`` held at 0 as well                2     585 s    INCONCLUSIVE, budget
7       every scan input pin tied to 0 (chains cut)  2     346 s    INCONCLUSIVE, budget
======  ===========================================  ====  =======  ==========================

Exit 2 means no answer and exit 4 a refused job, so none of these is a
pass. Jobs 5 and 6 used up their budget in the search for a relation between
the registers and reported the same points as job 1. Job 1 reported 3,599 points that differ when the registers are paired
by name or behaviour, and 48,898 registers without partner, and it asked for
the reset to be named. Job 2 failed because the reference holds word-level
registers that do not pair one to one with the flops of the netlist.

The scan flop rewrite therefore stays in ``make equiv``, and the scan
multiplexers are still covered only by ``make scan_shift``. ``make equiv``
on the same netlist with the rewrite (3 threads) ended EQUIVALENT, exit 0
after 32 s (34 s for the whole target, "1 passed, 0 failed").

Job 7 shows that the chain connections alone are not the obstacle. Not tried
for lack of time: the settled mode, which allows registers to be merged and
moved, and a longer budget than 1200 s.
