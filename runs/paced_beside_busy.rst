.. ==========================================================================
.. paced_beside_busy.rst: contenders of a credit-paced channel beside busy channels
.. ==========================================================================

=================================================================
Contenders of a credit-paced channel beside busy channels
=================================================================

1 Failure
=========

Release 1.2 (commit b04f499) keeps the DRR shares of two classes of a lone
credit-paced channel, but not those of several classes, or of several queues
of one class, of a credit-paced channel while other channels are busy. Its
own bench sweep listed the case as a miss: ``slow_rates`` from random start
14, whose part with four classes beside twenty busy channels dropped lines
through row-buffer give-ups, and classes 0 and 1, and 1 and 3, left the
bound of interface specification section 10 (classes 0 and 1: 5.8 rounds
apart against a bound of 5.7; classes 1 and 3: 4.1 against 3.1).

Two further forms fail on that RTL:

* four classes of channel 31 (class quanta 4096, 128, 512 and 700, one
  queue each, lengths 1 to 1,500 with a fifth of them 1,500) beside 24 busy
  channels, and
* four queues of class 0 of channel 1 (queue quanta 4096, 1500, 64 and 1500,
  lengths 1 to 5,731 with a fifth of them 5,731) beside 18 busy channels,

each contender kept nearly full in a ring of 64 with notifications of four to
eight descriptors, every other channel's queue kept at 40 descriptors with
credits that never run out, reads of 400 ns in request order, and one credit
every 51 cycles for the paced channel (17.6 M/s for the channel, every
contender below the per-queue limit of 33.2 M/s).

2 Cause
=======

A credit-paced channel has no credit most of the time, and its slower
contenders hold their rows for hundreds to thousands of cycles while they
wait for their head-cache rows (specification, section 7.5). The busy
channels keep the row buffers nearly full. Both give-up rules of interface
specification section 14.8, rule 6, then took the paced contenders' rows:
a row of a channel that had no credit two cycles earlier is given up to a
row that finds no free buffer, and a row that has waited 8 ticks while at
most one buffer is free is given up by its age. After a drop the queue read
nothing until it was idle, so a backlogged contender granted its cached
descriptors, ran dry, and waited a probe and a whole read with nothing
cached. The rounds of its channel went on without it, and a class (or
queue) that is not ready at a round start is held to one quantum, so the
shares left the bound. The debug trace of ``slow_rates`` from start 20
(with the first mend below) shows the sequence for class 0 of channel 31:
its row was given up to an arriving row at 193.706 us while its other line
was in flight, the queue granted its five cached descriptors, the line in
flight was thrown away at 194.111 us, and the probe restarted it at
194.149 us with nothing cached.

3 Mend
======

Three attempts were judged on the RTL bench (sweep of every run from zeros,
all ones and 20 random starts, ``make bench-sweep STARTS=20``), with the new
parts of ``slow_rates`` below.

1. A queue with a dropped line restarts at a grant once it tracks no line,
   from the first slot after its cached descriptors, instead of waiting
   until it is idle. ``slow_rates`` then passed from starts 1, 2 and 14, but
   missed from starts 19 and 20 (class 0 of channel 31, at about 13 M/s,
   still ran dry: class 1 ahead by 20.9 rounds against a bound of 14.1),
   and ``shaping`` missed from starts 7 and 12 (a class passed fewer than
   1,024 bytes in a class window): queues held by their class buckets now
   read again at once, held their rows, and lost them again.
2. The restart is made only at a grant that leaves at most four cached
   descriptors, so that the rows read again can be written as they arrive,
   and a row whose queue was granted within the last 4 ticks is served at
   its pace and given up by neither rule. The count of ticks was cleared
   when a row arrived. ``shaping`` passed from starts 1 to 14 and
   ``slow_rates`` from starts 1 to 14, but the sweep failed 61 runs: in
   ``filled_16`` and ``filled_32`` no credit has come yet, every new row
   counted as served for its first 4 ticks, and fewer classes had their
   first line in place at the first credit (60 to 63 of 64, and 103 to 122
   of 128), and ``give_up_clash`` found no row given up beside an expired
   row.
3. As 2, but a row counts as served only once its queue has been granted
   after the row arrived. The sweep passed 264 of 264 runs (12 runs from
   zeros, all ones and 20 random starts, and the added cases), with no
   listed miss: ``fast_reads`` from start 16, a listed miss of release 1.2,
   now repeats none of 901 reads of 60 ns.

The mend is the third. It adds 4,025 standard cells at synthesis (142,795
to 146,820), for the four counts of each evaluated class carried from P2 to
P4 and the count of ticks of each row buffer.

4 Tests
=======

``slow_rates`` has two new parts, four and five, which are the two forms of
section 1 over 1,200 grants of the paced channel from 8 us after the pace
starts, with the DRR bound judged for every pair of contenders over every
window. ``tests/bench_sweep/cases`` adds ``slow_rates`` from start 14, the
listed miss of release 1.2. The descriptor writer gains
``longest_fifth_of``, which makes a fifth of a queue's lengths its longest.

On release 1.2's RTL with the new bench (``tests/bench_sweep/run.sh 5`` on
that RTL), ``slow_rates`` failed from random starts 1, 3 and 4, in parts
four or five (start 1: four classes, classes 0 and 3, 226,109 to 35,210
bytes over grants 500 to 804 of the pair; start 4: four queues, queues 0
and 2), and passed from zeros, all ones and starts 2 and 5. It also failed
from start 14 (part two, as in section 1). On the mended RTL it passes
from every start of the sweep.

``crowd_random`` is a probe of the bench, not a run of ``design.json``: from
its seed it draws two to four classes, or queues of one class, quanta of 16
to 9,000, longest lengths of 1,500 or of 64 to 9,000, one credit every 44 to
96 cycles, and 18 to 26 busy channels, and judges the bound as the new parts
do. From seeds 1 to 42, release 1.2's RTL missed 6 (seeds 9, 13, 19, 26
and 33, with queues, and 22, with classes) and the mended RTL none.

5 Rates kept
============

On the mended RTL, from zeros and from starts 1 and 16: the sustained
workload gives 900.1 M/s; ``fast_reads`` 900.1 M/s at 20 and at 60 ns
(repeated reads: 1, 12 and 24 of about 910 at 20 ns; none at 60 ns); and
``busy_bank`` 807.1 to 811.6 M/s of grants (release 1.2's RTL: 808.8 to
832.1). ``slow_class`` and parts one to three of ``slow_rates`` pass in the
sweep from every start.

6 Not done
==========

The forms of the probe with no other channel busy and reads of 2 and 20 ns
were not run again. The class hold of specification section 7.5 is
unchanged; a restart of either kind now clears it. The rate of repeated
reads in request order at 20 ns (about 6% in release 1.2's RTL probe) was
not measured again.
