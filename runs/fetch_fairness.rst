.. ==========================================================================
.. fetch_fairness.rst: per-channel rate of the sustained workload
.. ==========================================================================

=========================================
Run 9: per-channel rate of the workload
=========================================

1 Failure
=========

On RTL 942000d the bench run test=workload reached 898.2 M/s in all, but its
slowest channel got 22.3 M/s against the 24.414 M/s of a 100 Gb/s channel.

.. code-block:: text

   BENCH FAIL workload at 13321445: a channel reached only 22.3 M/s, below 24.414
   [13321445] workload: 898.2 M/s in all, least channel 22.3 M/s, model 900.1 M/s

2 Diagnosis
===========

A monitor bound into a scratch build of the bench (not committed) counted,
for seed 1 over the 10 us window, the slow flag, the row buffers and the
tracker of every queue. The arbiter was a plain round robin, no read was
partial, and the tracker averaged 57 entries and never filled. Two causes
remained.

The slow flag marked a queue after its row had waited 64 to 128 cycles
(``SLOW_AGE`` of 2). At the fair share of 28 M/s, row 1 of line k+2 already
waits about 130 ns, because the line was read at the first pick of line k.
Queues running at the fair rate were therefore marked 1,212 times and fell
back to one line ahead. Eleven channels were never marked and averaged
32.7 M/s, and the other 21 got 22.2 to 29.7 M/s.

The sixteen row buffers held 8.5 rows on average and were all full in 68 of
8,982 cycles, which gave 35 dropped lines. Each left its queue without
descriptors for up to about two read latencies.

One setting alone did not fix it. A reach of 16 with ``SLOW_AGE`` 3 or 4,
a reach of 14 or 15 alone, no slow flag, and a throttle on free buffers each
left the slowest channel at 19 to 23 M/s over seeds 1 to 5.

3 Fix
=====

Line k+2 is now read at the third pick of line k (``FETCH_AHEAD`` 14), so
its rows return about when their head-cache rows drain, and only a row that
waited 192 to 256 cycles marks its queue slow (``SLOW_AGE`` 4). Buffer use
fell to 4.2 on average and 14 at most, with no drop and no slow mark. The
per-queue limit falls from 37.9 to 33.2 M/s, still above the 28.1 M/s of the
peak rate (specification, section 7).

With that change alone, test=shaping missed its lower bound on 5 of seeds 1
to 16: with the tracker full, often-picked queues took every place of the
issue queue, and the shaped queue, picked once in 256 cycles, ran dry. A
queue that already has a line in flight now needs two free places, so the
last place is kept for a queue with none.

4 Figures
=========

The table gives seed 1 before and after. The per-channel ranges come from the
scratch monitor and agree with the bench's slowest channel within 0.1 M/s.

===================================  ======================  ======================
Run                                  RTL 942000d             RTL 3eb1ca1
===================================  ======================  ======================
workload, total and slowest channel  898.2 and 22.3 M/s      900.1 and 27.8 M/s
workload, range of 32 channels       22.2 to 33.3 M/s        27.9 to 28.4 M/s
blocked, total and slowest channel   843.6 and 24.0 M/s      876.9 and 27.3 M/s
banks                                788.8 M/s               800.1 M/s
===================================  ======================  ======================

Over other seeds on RTL 3eb1ca1 the slowest channel of test=workload gave 26.8
to 28.0 M/s (seeds 1 to 12), test=blocked 869.9 to 900.1 M/s (seeds 1 to 8)
and test=banks 796.4 to 800.1 M/s (seeds 1 to 8). Synthesis gave 136,989
cells against 136,633 before.

5 Open
======

The first shaped case of test=shaping still misses its lower bound on one
seed in 40 (seed 3 of 1 to 40, 11,008 bytes against 11,136): a row-buffer
drop under a full tracker, then probes that find the issue queue full for
about 1.5 us. The bench runs seed 1, which passes. test=banks is bound by
the tracker, which is full almost every cycle, with about 15 M/s to spare.
