.. ==========================================================================
.. throughput_tests.rst: rate and share tests on RTL 0988cd2
.. ==========================================================================

=================================================
Throughput and share tests on the RTL of 0988cd2
=================================================

1 Tests
=======

Three bench tests were added for three faults of the RTL of commit 0988cd2.
Each measures over a window after a warm-up, prints its figures on one line
each and only then gives its verdict, since in Verilator the first failure
ends the run. The table gives their inputs and verdicts.

==============  =====================================================  ==============  ==========================
Test            Input                                                  Warm-up,        Fails when
                                                                       window
==============  =====================================================  ==============  ==========================
``fast_reads``  32 queues, one per channel, ``RING_LOG2`` 5, length    4 us, 8 us      grants below 781.25 M/s,
                512, 24 to 32 descriptors ahead in notifications of    for each        or more than one read in
                eight, credits 1,700 to 3,400 ahead, reads of a fixed  latency         ten repeats a line
                20 ns and then 60 ns, a random one of the reads that                   already read, at either
                are due sent whenever the response port is free                        latency
``slow_class``  channel 13 alone, class 0 (A) quantum 4096 and class   6 us and until  A's and B's bytes off the
                1 (B) quantum 128, one queue each, 24 to 64            the channel     ratio 32:1 by more than
                descriptors ahead, ``RING_LOG2`` 6, reads of 400 ns,   holds at most   one quantum plus one
                one credit every 44 to 56 ``clk_core`` cycles          one credit,     maximum length each
                                                                       then 24 us      (interface specification,
                                                                                       section 10)
``busy_bank``   32 queues, channels 0 to 15 in state bank 0 and the    20 us, 30 us    grants below 781.25 M/s
                rest 6, 5 and 5 over banks 1 to 3, ``RING_LOG2`` 6,
                24 descriptors ahead, one notification per
                descriptor, reads of 400 ns in request order
==============  =====================================================  ==============  ==========================

A repeated read is one whose ring index is at or below the furthest line
already read for its queue, counted by the memory model. With notifications
of eight descriptors no line is read partly, so every repeat in
``fast_reads`` is a line read again after a drop. ``slow_class`` also counts
the line reads of A that start fewer than eight descriptors ahead of its
grant index. ``busy_bank`` counts the cycles with ``enq_ready`` low and the
notified backlog of each queue in every cycle of the window.

The tests stand at the end of three runs of design.json. The table gives
their run times in Verilator from random start 1 on the present RTL, where
each run ends at its first failure.

==============================  ====================  ==================
Run                             Run time (s), alone   Run time (s), run
==============================  ====================  ==================
``workload,fast_reads``         2.1                   3.2
``drr,grant_order,slow_class``  2.5                   5.5
``banks,filled_16,busy_bank``   4.9                   6.3
==============================  ====================  ==================

The twelve runs took 31 s together before the tests were added, and take
about 41 s with them.

2 Results on the RTL of 0988cd2
===============================

Every test fails on the present RTL from every start of the sweep
(``make bench-sweep STARTS=3 THREADS=2``, zeros, all ones and seeds 1 to
3), and the sweep passes with the three runs listed. The table gives the
ranges over those five starts.

==============  =================================================  ==========================
Test            Printed figures                                    First failure
==============  =================================================  ==========================
``fast_reads``  20 ns: 637.7 to 667.5 M/s, 1,130 to 1,162 of       rate at 20 ns
                about 1,800 reads repeated. 60 ns: 780.1 to
                784.5 M/s, 1,013 to 1,023 of about 1,800
                repeated (at most 180 allowed)
``slow_class``  A:B 389:43 to 393:39 grants, where the quanta      share of B
                give B 12.2 grants within 1.5. 25 of 49 or 50 of
                A's line reads start under 8 descriptors ahead
``busy_bank``   738.6 to 747.2 M/s of grants, ``enq_ready`` low    rate
                in 4,491 to 4,774 of 27,003 cycles, notified
                backlog 14.6 to 15.1 descriptors on average
==============  =================================================  ==========================

The lines below are from the sweep's logs of seed 1.

.. code-block:: text

   workload,fast_reads: reads of 20 ns in random order: 637.7 M/s of grants, 1162 of 1797 reads repeat a line (at most 179)
   workload,fast_reads: reads of 60 ns in random order: 781.8 M/s of grants, 1013 of 1796 reads repeat a line (at most 179)
   drr,grant_order,slow_class: grants A:B 389:43 in 24001 ns (199168:22016 bytes), quanta 32:1 give B 12.2 grants, bound 1.5
   drr,grant_order,slow_class: line reads of A: 25 of 49 issued fewer than 8 descriptors ahead of its grant index
   banks,filled_16,busy_bank: 16 of 32 queues in state bank 0: 747.2 M/s of grants, 750.4 M/s of notifications
   banks,filled_16,busy_bank: enq_ready low in 4491 of 27003 cycles; notified backlog 15.1 descriptors a queue on average, least 2

Sign-off's bench check (``--only bench``, two jobs, 76 s) fails the same
three runs with the figures of seed 1 above, and passes the other nine runs
and its clock and instance items (15 of 18 items).

Run alone from seed 1, ``fast_reads`` gives 670.3 and 764.6 M/s with 1,130
and 1,034 repeats, and ``busy_bank`` 728.0 M/s. Poppy builds the bench and
gives the same verdicts from seed 1 (``busy_bank`` 729.9 M/s,
``slow_class`` 390:40, ``fast_reads`` 663.6 and 766.5 M/s after workload).

3 Against the earlier figures
=============================

Earlier measurements of this RTL used longer windows. Scratch builds of the
bench (not committed) ran the tests with those windows, and the table sets
both side by side.

==============================  ==========================  ============================
Case and window                 Earlier figures             Scratch run, seeds 1 and 2
==============================  ==========================  ============================
20 ns random, 10 us + 20 us     648 to 682 M/s, 2,800 to    643.4 and 643.5 M/s, 2,886
                                2,880 of 4,500 repeated     and 2,892 of 4,500 repeated
60 ns random, 10 us + 20 us     747 to 772 M/s              764.9 and 778.5 M/s
32 row buffers, 20 ns           833 to 837 M/s, about       836.5 and 835.9 M/s, 2,407
                                2,400 repeated              and 2,413 repeated
slow class, 10 us + 60 us       A 908 to 971, B 57 to 154   A 980 to 985, B 96 to 101
                                                            (seeds 1 to 3)
busy bank, 20 us + 30 us        746 to 759 M/s, low in      752.9 and 778.2 M/s, low in
(alternate channels, 32         4,310 to 4,637 cycles,      4,414 and 3,631 cycles,
ahead)                          backlog 7 to 9              backlog 13.4 and 14.6
==============================  ==========================  ============================

The rates, repeats and refusals reproduce within a few percent. A's grants
in the long slow-class window lie 9 to 14 above the earlier range, and the
notified backlog in the busy bank stays near 15 descriptors, not 7 to 9. The
writer model here keeps descriptors written ahead and queues their
notifications, so the backlog that it reports is the notified part alone.

The busy-bank layout of the earlier measurement (bank 0 on alternate
channels, 32 descriptors ahead) gave 753 or 778 M/s depending on the start,
and 781.5 M/s after banks and filled_16 from zeros and all ones, so it could
not tell the RTL from a mend. Channels 0 to 15 in bank 0 with 24 descriptors
ahead, which is also the least backlog of the sustained workload, gave 728 to
748 M/s from seven starts, alone and after banks and filled_16. The shorter
windows of ``fast_reads`` and ``slow_class`` keep their margins. The rate at
20 ns and the repeats at both latencies lie far from their bars, and B's 39
to 43 grants lie far above 12 plus 1.5.

4 Scratch RTL variants
======================

Copies of the RTL with one size changed (not committed) show that the
tests pass or fail for the reasons they are written for. The table gives the
results from seeds 1 and 2 (and from zeros, alone and after banks and
filled_16, for the write queues).

=======================  ==============  =================================================
Change                   Test            Result
=======================  ==============  =================================================
``ROW_BUFFERS`` 32       ``fast_reads``  fails: 835.7 to 837.0 M/s, 958 to 966 of 1,800
                                         reads repeated at both latencies
``FETCH_AHEAD_SLOW`` 14  ``slow_class``  passes: A:B 420:13 and 418:13, no line read of
                                         A under 8 ahead
``WRITE_DEPTH`` 4        ``busy_bank``   780.0 to 800.2 M/s, one of six runs below 781
``WRITE_DEPTH`` 8        ``busy_bank``   passes: 870.3 to 877.0 M/s
=======================  ==============  =================================================

5 On the mended RTL
===================

With the wait slots of the notification path (commit b239f28) and the cut
of the reach with the two slow marks (commit 878a554) merged, sign-off's
bench passed 18 of 18 items at commit 69cca58, these three runs among them,
so their listed misses were removed. The table gives the figures that the
RTL engineers' own probes measured on the same mends in the reported
windows (not the bench's), seed 1.

===============================  ===========================  ===========================
Case                             Before                       After
===============================  ===========================  ===========================
Random order, 20 ns              669 M/s, 2,828 of 4,499      900 M/s, no repeated read
                                 reads repeated
Random order, 60 ns              760 M/s, 2,602 repeated      900 M/s, no repeated read
Request order, 20 ns             840 M/s, 2,397 repeated      893 M/s, 149 of 2,380
                                                              repeated
Slow class, grants A:B           979:100                      1,046:33
16 of 32 queues in one bank,     737 to 780 M/s               826 to 849 M/s
one descriptor a notification
===============================  ===========================  ===========================

The bench sweep of the same commit from zeros, ones and five random starts
passed 83 of 84 runs. The miss is credits,in_flight from start 3: a shaped
channel passed 1,854 grants against 1,878 unshaped (98.7%, below the 99% of
the check), which the reach cut causes from some starts. It is listed in
the README's open items.

6 Not checked
=============

The rate check at 60 ns alone does not separate the RTL before the mends,
which gave 757 to 785 M/s in the 8 us window in Verilator, so that case
failed on its repeats. Replies in request order at 100 and 400 ns were run
only in the RTL engineers' probes. The runs on a netlist are those of the
whole sign-off (run 37 of the run table).
