.. ==========================================================================
.. bench_stall.rst: the class bucket that passed nothing for 4,096 cycles
.. ==========================================================================

===============================================================
Run 14: a starved class bucket and the row-buffer age limit
===============================================================

1 Failure
=========

A class bucket that passed nothing for 4,096 cycles had been seen once in a
trial run of the RTL bench from the random start of seed 2, and was left
unexplained. The window is that of the every-bucket case of test=shaping,
in which each of the 128 classes is shaped to 64 bytes per 128 cycles and
has one backlogged queue of 512-byte descriptors. That case held each class
to an upper bound only, so a class that passed nothing did not fail the
run, and the sweeps of run 12 could not show it.

A monitor bound into a scratch build of the bench (not committed) printed,
for the class window, the bytes and the longest gap between grants of each
class. From seed 2 it showed the stall on the bench and RTL of the commit
that first listed it (88d44c5, whose RTL is the frozen c05afa4), and the same
on b5e36c8, which added the every-bucket case.

.. code-block:: text

   PROBE class window: longest class gap 4095 cycles (class 23), least 0 bytes (class 23), zero: 23 71 110

Every other run of the bench from seed 2 passed on 88d44c5 as well. On the
RTL before this run (68b7294) seed 2 passes, but 9 of 42 starts
(zeros, all ones and seeds 1 to 40) left a class at 0 bytes: seeds 1, 5, 6,
10, 11, 15, 22, 37 and 40. The stall follows the ``$urandom`` seed: from
seed 1 with zeros in place of random register values, classes 37 and 99
passed nothing as well.

2 Diagnosis
===========

A trace of queue 148 (channel 9, class 1, class bucket 37) from seed 1 gave
the flags, drops and installs of the queue and the row buffers at each drop.
The class had its full 1,024 bytes of tokens and credit throughout.

- The queue was restarted by its probe nine times in the window. Each time
  its lines returned about 400 cycles later: the first found no free row
  buffer and was dropped (8 times), and the second was thrown away because
  the queue was marked dropped (6 times, 4 of them with a buffer free).
- At each drop all 16 row buffers were full. Most held rows of queues that
  cached 5 descriptors and whose class had no tokens. Such a queue is
  granted once in 1,024 cycles, so its row waits for about that long.
- A waiting row was given up only after 15 ticks of 64 cycles (960 cycles)
  with at most one buffer free. Rows left as their queues were granted, and
  rows of other shaped queues in the same state took their buffers, so the
  buffers stayed full.

The first install of the queue came at cycle 45,488, 4,228 cycles after its
first probe. The design, not the bench, is at fault: a backlogged class with
tokens and credit was held out by rows that could not be written.

.. code-block:: text

   TRACE 41950 drop kind no_room 1 skip 0 give_up 0 free 0
   TRACE   buffer 0 valid 1 full 1 queue 224 age 3 count 2 hc_count 5 class_ok 0 ready 0 credit 32 tok 1
   TRACE   buffer 1 valid 1 full 1 queue 496 age 9 count 1 hc_count 5 class_ok 0 ready 0 credit 41 tok 1
   TRACE 41972 drop kind no_room 0 skip 1 give_up 0 free 1

3 Attempts
==========

Each limit was judged by the class window of test=shaping from the starts
given, with the monitor. The table gives the results.

====================  ===========================  =============  ================
Row-buffer age limit  Starts                       Least class    Longest class
                                                   bytes          gap (cycles)
====================  ===========================  =============  ================
15 ticks (68b7294)    zeros, ones, seeds 1 to 40   0 (9 starts)   4,095
4 ticks               zeros, seeds 1, 2, 5, 6,     2,048          1,935
                      10, 11, 15, 22
8 ticks               zeros, ones, seeds 1 to 40   1,536          3,648 (seed 12)
====================  ===========================  =============  ================

A limit of 4 ticks equals ``SLOW_AGE``, at which a waiting row marks its
queue slow, so a row could be given up where it should mark its queue. The
limit of 8 keeps the two apart. The limit of 4 was not swept over the other
tests.

4 Fix
=====

RTL (``sch_pkg``): a row that has waited 8 ticks (512 cycles) while at most
one buffer is free is given up, in place of 15 (specification, sections 6.5
and 14, and section 14.8 of the interface specification).

Bench: the every-bucket case of test=shaping now fails a class that passes
less than half its rate in its window (1,024 bytes), as each channel bucket
must. The sweep runs test=shaping from random starts 2 and 1 whatever its
number of starts (tests/bench_sweep/cases).

5 Figures
=========

The commands below were run on the fixed RTL and bench (commit 287856a).
The two sweeps with an RTL folder took rtl/ from ``git archive`` of c05a265
(the RTL of 68b7294) and of c05afa4.

.. code-block:: text

   make bench-sweep STARTS=10 THREADS=2
   make bench-sweep STARTS=40 THREADS=2
   SWEEP_JOBS=2 tests/bench_sweep/run.sh 10 build/prefix/rtl
   SWEEP_JOBS=2 tests/bench_sweep/run.sh 0 build/old_c05afa4/rtl
   signoff run signoff/copperhead_sch.toml --only lock,design,bench --out build/so_bench -j 2

The results are given below.

==========================================  ====================================
Run                                         Result
==========================================  ====================================
Sweep, 10 random starts, fixed RTL          144 of 144 passed
Sweep, 40 random starts, fixed RTL          504 of 504 passed
Sweep, 10 random starts, RTL 68b7294        140 of 144: shaping from starts 1, 5,
                                            6 and 10 (classes 37, 50, 123, 59 at
                                            0 bytes)
Sweep, no random start, RTL c05afa4         23 of 26: shaping from start 2
                                            (class 23), zeros and all ones
                                            (class 114)
Sign-off lock, design and bench             pass (2 of 2, 14 of 14, 18 of 18)
==========================================  ====================================

The table compares the RTL before and after the change, over zeros, all ones
and seeds 1 to 10 with the bench before its new check (class window over
seeds 1 to 40 as well).

=========================================  ==============  ==============
Figure, least over the starts              68b7294         Fixed RTL
=========================================  ==============  ==============
test=shaping, class window, least class    0 bytes         1,536 bytes
(42 starts)
test=shaping, shaped case 0                12,544 bytes    12,288 bytes
test=workload, all channels                900.1 M/s       900.1 M/s
test=workload, slowest channel             27.5 M/s        27.5 M/s
test=blocked, 28 open channels             876.9 M/s       891.1 M/s
test=banks, 128 classes                    799.8 M/s       801.3 M/s
=========================================  ==============  ==============

The bounds are 11,136 bytes for shaped case 0, 781 M/s and 24.414 M/s for
the workload, 683.6 M/s for test=blocked and 1,024 bytes for a class in its
window. Over the 42 starts of the sweep with 40 random starts, the fixed RTL
gave at least 11,520 bytes for shaped case 0, 25.9 M/s for the slowest
channel of the workload and 878.6 M/s for test=blocked. Run 12 gave 11,776
bytes and 25.1 M/s over 62 starts on 68b7294.

6 Not done
==========

No gate-level run, synthesis, layout or whole sign-off has been made of the
fixed RTL, and the coverage and mutants checks have not been run on the
bench with its new check. A line that restarts a queue can still be dropped for want of a
row buffer (section 3 of run 12), and the limit bounds how long a waiting
row holds its buffer, not how often a queue loses its lines. The trial run
that first showed the stall left no log, so its exact bench and RTL are not
known. The stall was reproduced from seed 2 on the bench and RTL of
88d44c5 and of b5e36c8.
