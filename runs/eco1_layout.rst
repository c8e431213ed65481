.. ==========================================================================
.. eco1_layout.rst: release 1.1 spliced into 1.0's final layout
.. ==========================================================================

=============================================================
Run 23: the functional ECO of release 1.1 on 1.0's layout
=============================================================

1 What was run
==============

``make eco1-gds THREADS=8`` on the scripts of commit 3a378cf, after ``make gds`` had
built release 1.0's layout from the unchanged sources (its final DEF has
the checksum ``3c672abd`` of run 19). The steps are those of
``eco/README.rst``: the patched copy, its synthesis with 1.0's script, the
netlist change, the splice into the database of 1.0's ECO stage, and the
repair of each mode with every start cell held.

2 Netlist change
================

Matching whole register cones would have replaced the next-state logic of
3,654 sinks, among them 2,048 row-buffer data flops and the 1,024 dropped
and pending flags. SAT sweeping of 1.0's final netlist with both marked
syntheses found every kept signal that 1.1 changes on nets of the final
netlist, except the done and discard terms of the 64 tracker entries,
which synthesis had merged into their registers' logic.

=====================================  =====================================
Kept signal                            Nets of 1.0's final netlist
=====================================  =====================================
open enable of each row buffer         17 to 27 nets a buffer, in buffer
                                       and inverter trees from one to
                                       three roots
drop queue to the enqueue unit         1 to 58 nets a bit, one root each
done and discard of tracker entries    none, fixed at their 192 registers
=====================================  =====================================

The table gives the change of each version of the marked RTL. Both were
proved equal to 1.1's synthesis at every one of 28,787 sinks.

=========================================  ============  =======  ========  ======
Marked RTL of 1.1, cut nets                Cells added   Flops    Removed   Moved
                                                                            pins
=========================================  ============  =======  ========  ======
changed signals kept                       2,093         64       475       323
split, with a one-hot pick                 1,923         64       482       323
the same, reading the roots of 1.0's       2,028         64       491       323
buffer trees
the same, mapped for 700 ps (final)        2,153         64       472       323
=========================================  ============  =======  ========  ======

The change takes 5.5 minutes, most of it in three SAT sweeps of a graph of
1.56 million nodes.

3 Layout
========

Placed at the mean of their neighbours, the new cells piled up west of the
first head-cache bank, and the incremental global route left an overflow of
3,251 tracks there, with 3,441 router violations after four passes and 788
shorts at extraction. Spread by the global placer with every start cell
locked, at a density of 0.6, they landed 21 to 26 um from their estimates on
average, and the router ended with no violation.

The 64 new flops took the clock and scan-enable nets of their nearest fetch
flops and went into chain 6, which grew from 2,026 to 2,090 flops. Every
chain's length is printed by the splice, and the scan flush reads them.

4 Timing
========

Setup at SS and hold at FF are the flow's own timing on the extracted
wires, after each step. The worst path runs from the arriving beat's queue
(``beat_queue``) through the compare against the 16 buffered rows, the pick
of the row to give up and the drop queue into the dropped and pending flags
of the enqueue unit. In 1.0 the same flags were reached from the dropped
flag read, and the pick adds about ten gate levels before the multiplexer
of the drop queue.

=========================================  ============  ============  ===========
Attempt                                    Setup, func   Setup,        Hold, FF
                                                         capture
=========================================  ============  ============  ===========
after the splice, first marked RTL         -1,057.8 ps   --            +14.0 ps
1: one repair round a mode                 -270.5 ps     -234.9 ps     +14.5 ps
2: split marked RTL, three rounds          -109.5 ps     -109.5 ps     +14.5 ps
3: start cells held during repair,         -303.3 ps     -303.3 ps     +14.5 ps
   five rounds
4: as 3, new cells spread to 0.75          -342.0 ps     -342.4 ps     +14.6 ps
5: as 3, new logic reads the roots of      -149.7 ps     -149.5 ps     +14.5 ps
   1.0's buffer trees
6: as 5, marked RTL mapped for 700 ps      -146.3 ps     -146.3 ps     +14.5 ps
=========================================  ============  ============  ===========

Shift had +241.4 ps of setup in every attempt. Attempt 1 rebuilt cones of
logic in its repair and removed 26 start cells. Attempt 2 moved 126 start
cells by one to four sites: the repair legalized its own upsized cells
before the script held the start cells. Both break the frozen placement.
From attempt 3 on the start cells are held from the first step of each
round, and the frozen check of attempt 3 passed (run 24). Held, they can no
longer be upsized, so attempt 3 lost what attempt 2 had gained. In attempt
3 the new compare took ``beat_queue`` from the last inverter of 1.0's
buffer tree, 300 ps after the flop, since that net had the fewest loads.
Reading the root of each tree instead (attempt 5) let the repair buffer the
new loads itself, and gained 154 ps. Spreading the new cells less (attempt
4) lengthened the worst path, and a timing-driven spread stopped, since the
placer removed one of the new cells.

Attempt 6 is the layout of release 1.1. Its worst path is the new logic
from ``beat_queue`` to the drop queue (about 800 ps of the path) and 1.0's
decode into the flags (about 300 ps). Closing it needs fewer gate levels
between the arriving beat and the drop queue, for example the compare of
the buffered rows' queues made a cycle earlier, which is an RTL change.

Later rounds of every attempt removed some cells that earlier rounds had
added. No start cell other than those of the change went from attempt 2 on.

5 Not run here
==============

Sign-off's own timing, equivalence and frozen checks of the layout were run
afterwards (run 24).
