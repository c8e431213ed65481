.. ==========================================================================
.. slower_reach.rst: the slower reach beside busy channels
.. ==========================================================================

===========================================================
Runs 54 and 55: the slower reach of a paced channel's queues
===========================================================

1 Failure
=========

Commit 5d0515f read line k+1 of the slow queues of a class marked slower at
the third pick of line k, five picks ahead (specification, section 7.5, as
it stood). Two forms of a credit-paced channel beside busy channels left the
DRR bound of interface specification section 10 with it:

- Three queues of one class, queue quanta 64, 1500 and 64, lengths 1 to 234
  (a fifth of them 234), one credit every 64 cycles with at most two held
  (14.1 M/s for the channel), beside 21 busy channels, reads of 400 ns in
  request order. The queue of quantum 1500 runs near 13 M/s and is marked
  slow. First rows of lines of the two other queues, granted at about 0.5
  M/s, wait long for their head-cache rows and mark the class slower, so
  the fast queue reads its next line five picks ahead, 320 ns at its pace,
  less than a read and its install. It runs dry at the end of the line,
  steps the mark back, and a waiting row of the other queues sets it again
  within a few cycles. In each gap the other two queues are granted.
- Two classes of a channel at one credit every 46 cycles (19.6 M/s), class
  quanta 252 and 172, lengths up to 2,499, beside 24 busy channels: the
  class of quantum 172 runs near 8 M/s on average but is picked in bursts
  at its channel's pace, marks itself slower by its own rows, and runs dry
  in a burst.

Five picks at the slower reach outlast a read of 422 ns and its install
only while the picks come at least about 85 cycles apart (10.5 M/s). A
class is picked at its channel's pace whenever the other contenders are
behind in their deficits, so the wait of one row, which spans the gaps
between bursts, does not tell whether the next line may be read that late.

2 Fix (commit a5f0b00)
======================

``FETCH_AHEAD_SLOWER`` is 10, the slow reach: a slow queue reads line k+2
at the seventh pick of line k whatever its class's mark. The slower mark
still tags the lines read under it (interface specification, section 14.6),
which hold no class and mark nothing, and steps back as before. No flop,
port or register changed. The specification (section 7.5) and the
interface specification (sections 14.4, 14.6 and 14.8, rule 1) give the
rule as it is now.

The cost is what the slower reach was made for: rows of queues well below
7.5 M/s now wait four picks longer in the row buffers, and more of them
are given up while the busy channels fill the buffers. The table of
section 4 gives the lines dropped in slow_rates; none of those runs leaves
the bound, and the bench sweep passes, but the slower reach's purpose is
not kept. This is listed in the README.

3 Forms set aside
=================

Each form below was built into the RTL bench with its fetch probes (run
54) and judged on slow_rates from zeros and random starts 1 to 5, the
crowd_random probe, and where it got that far the bench sweep and
synthesis (``make synth`` in a copy of the tree, gatesyn, the flow's script).

==========================================  ==============================================  ===========
Form                                        Result                                          Cells
==========================================  ==============================================  ===========
Slower mark per queue, and a class that     part seven missed from zeros and start 1        --
starved at the slower reach kept from the   (class of quantum 172 starved once, and one
mark until a queue restarts from idle       starve with lengths of 2,499 leaves the bound)
The same, and a class picked six times in   part four of slow_rates missed from start 12    --
512 cycles kept from the mark until a       of the sweep, 17 to 22 lines dropped in part
queue restarts from idle                    four against 1 to 8
The same, with the burst mark let go after  sweep 263 of 264: part two missed from start    152,201
seven quiet windows                         12 (5.5 rounds against a bound of 5.3);
                                            drops as the parent's
Slower mark per class, three picks in 256   not judged on the bench                         153,138
cycles kept from the mark, let go after
seven quiet windows
Slower mark owned by the queue whose row    part six passes; part seven missed from zeros   147,633
set it, and the starve hold of the first    and starts 1 and 4, which the parent passes
form
Slower reach 10 (this change)               every run passes; drops higher (section 4)      section 5
==========================================  ==============================================  ===========

The size check allows 150,000 cells (1.5 times the 100,000 of the locked
limits) and the parent has 146,811, so the burst marks, which kept the
slower reach for queues granted rarely, do not fit.

4 Figures (run 54)
==================

slow_rates runs the parts in order in one simulation. The parent is
5d0515f's RTL with this change's bench. Lines dropped are counted over each
part's window.

==========================================  ==========================  ==========================
Run                                         Parent (5d0515f)            This change
==========================================  ==========================  ==========================
part six, zeros and starts 1 to 5           misses from starts 1 and 3  passes from every start
                                            (queues 0 and 1: 3,619 to
                                            73,465 bytes over grants
                                            169 to 720 from start 1)
part seven, zeros and starts 1 to 5         passes, 24.7 to 25.9 rounds passes, 24.9 to 25.5 rounds
                                            against a bound of 26.4     from zeros, 1 and 4
parts one to five, zeros and starts 1 to 5  pass                        pass
lines dropped, part two                     0 to 2                      1 to 13
lines dropped, part four                    1 to 8                      14 to 20
bench sweep, zeros, ones, starts 1 to 20    --                          264 of 264
crowd_random, 300 starts, credits banked    4 miss (75, 173, 272, 300)  4 miss (173, 176, 272, 300)
crowd_random, 200 starts, two held          2 miss (75, 173)            2 miss (134, 190)
==========================================  ==========================  ==========================

The bench sweep of this change ran on its RTL before the comment of
``FETCH_AHEAD_SLOWER`` was rewritten; the logic is the same.

crowd_random is a probe outside design.json: two to four contenders of
random quanta and lengths beside 18 to 26 busy channels. Its misses are
not mended by this change. Traced on the first form of section 3 (starts
75 and 300), a queue runs dry after a line of it was dropped by a
give-up while the other contenders had their turns: the queue restarts at a
grant that leaves it four cached descriptors (interface specification,
section 14.8, rule 4), and the channel's picks take those four before the
line read again comes back. A queue that runs dry in its turn keeps its
positive deficit and is served it later, so one such gap leaves the bound
over a window on either side of it. These misses are listed in the README.

5 Layout (run 55)
=================

Run 55 is ``make views THREADS=8`` of commit a5f0b00 from synthesis, with
the views written from its layout. Synthesis gives 144,779 standard cells
(146,811 for 5d0515f). The flow's timing after its ECO stage gives setup at
SS of +36.0 ps in func, +20.3 ps in capture and +245.9 ps in shift, and
hold of +14.6 ps at worst; the router ended with no violation. The
abstract written from it equals the committed one (1.0's) byte for byte,
and the timing models in ``views/`` are the new ones.

No sign-off check has run on this layout. Sign-off's checks of lock,
design, bench, coverage and mutants ran in CI of commit a5f0b00 (a clean
clone with an empty HOME under a 22 GB memory limit), which passed, with
the flow through placement, the equivalence proof of the placed netlist,
its early sign-off, the four-state reset run and the bench sweep from ten
random starts. The whole sign-off with the record and the release run
under the release bars are still to be made.
