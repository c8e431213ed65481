.. ==========================================================================
.. reach_floor.rst: grants lost by a shaped lone channel to the reach cut
.. ==========================================================================

==========================================================
The reach floor of a lone channel whose queues take turns
==========================================================

1 Failure
=========

After the reach cut of the row-buffer rule, the bench sweep found that
test=in_flight of run ``credits,in_flight`` missed from random start 3 on
RTL b32b4ca. The same run passed from every start before the cut.

.. code-block:: text

   [41449743] credits,in_flight: channel 27 alone: 1878 grants unshaped, 1854 shaped (98.72%)
   BENCH FAIL credits,in_flight at 41449743: channel 27: 1854 grants shaped against 1878 unshaped,
   below 99%, with tokens for every pick in flight

From random starts 1 to 40 the run missed twice, from start 3 and from start
12 (98.56%). With the cut held at zero in a scratch copy of the RTL it passed
from starts 1 to 20, so the cut causes the miss.

2 Diagnosis
===========

A trace in a scratch copy of the core (not committed) printed the reach,
floor, buffer use and grants of each queue for every 64-cycle tick, and
every timed read. The test serves eight queues of one channel, two in each
class, with 40 ns reads in request order. The queue quantum lets the two
queues of a class take turns of about ten grants, so about half the timed
reads belong to a queue that waits its turn.

.. code-block:: text

   FL 38071000 q9 cycles=47 picks=8 floor 4 -> 10
   FL 38131000 q9 cycles=47 picks=1 floor 10 -> 4
   FL 38200000 q13 cycles=48 picks=8 floor 4 -> 10
   FL 38260000 q13 cycles=48 picks=0 floor 10 -> 4

Rows of the waiting queues hold the buffers, so the mean use was above 7 in
82 of 122 ticks, and the reach was cut at each of those whose floor was 4.
It moved between 7 and 11, mostly 9 and 10, where it is 14 with no cut. The
served queue of a class is picked about every 6 cycles, and its line was
installed about 65 cycles after the pick that read it (about 5 cycles to the
request, 48 to the first beat and 13 to the install), which needs a reach of
11 or more. The queue ran dry three or four
times a tick, its class fell behind the other three in the round, and at the
round's end it was served alone, at a quarter of the channel's rate.

.. code-block:: text

   TR 39151000 ch27 g=41 st=5 use=206 cut=4->reach 10 floor=4
   TR 39222000 ch27 g=22 st=1 use=520 cut=3->reach 11 floor=4

The shaped and the unshaped windows each had such stalls, and the miss was
one stall more (about 20 grants) in the shaped window.

3 Fix
=====

The floor now counts the grants of the timed read's class, not of its
queue. A class granted four times or more during the read adds half that
count again, for its picks in the cycles that the timed span leaves out. A
class granted 7 or 8 times in a 40 ns read sets a floor of 12 or 14. The
class is compared in place of the queue, so the change adds a 4-bit adder
and a few gates. Section 7.5 of the specification and rule 1 of section
14.8 of the interface specification give the new floor.

Other floors were tried on starts 1 to 20 and set aside. Holding the
largest recent floor and letting it fall by one each read missed
test=in_flight from 3 starts, since the reach still fell to 8 to 10. Adding
4 in place of 2 missed test=fast_reads from start 1. The new floor without
the class count missed test=in_flight from 3 starts, and the class count
with only 2 added missed from 1.

4 Figures
=========

The table gives the runs from random starts 1 to 40, each start a random
register value and ``$urandom`` seed, as the sweep gives them.

=====================================  ======================  ======================
Run                                    RTL b32b4ca             This change
=====================================  ======================  ======================
in_flight, misses                      2 (starts 3 and 12)     0
in_flight, shaped against unshaped     98.56% to 100.54%       99.73% to 100.37%
fast_reads, misses                     2 (starts 16 and 23)    1 (start 16)
fast_reads, starts above 5% repeats    3 at 20 ns, 11 at 60    1 at 20 ns, 9 at 60
fast_reads, least rate                 887.5 M/s               887.5 M/s
=====================================  ======================  ======================

Over the sweep (zeros, ones and starts 1 to 10) fast_reads gave at least
899.6 M/s and 4 repeats in 903 reads at 20 ns, and at least 890.0 M/s and 81
repeats in 974 reads at 60 ns. slow_class gave A:B from 418:13 to 421:13,
the same as before from starts 1 to 6, and busy_bank 807.0 to 869.8 M/s,
against 802.4 to 851.9 M/s before from starts 1 to 6. The sweep passed 144
of 144 runs. Synthesis gave 140,721 cells, area 31,973.9 um2 and a clk_core
estimate missed by 254 ps, against 141,131 cells, 32,022.7 um2 and 300 ps
before.

5 Open
======

test=fast_reads misses from start 16 on both RTLs, with 101 repeats in 989
reads at 60 ns against a bound of 98. The sweep runs starts 1 to 10 and does
not reach it. Small changes to the logic move the synthesized cell count by
up to 2% (140,721 to 143,508 cells for three forms of the same floor), and
the worst path (``p5_class`` to the state banks) lies outside the fetch unit.
No layout, gate-level bench or four-state run was made of this change.
