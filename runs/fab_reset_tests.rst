.. ==========================================================================
.. fab_reset_tests.rst: bench runs for rst_fab_n alone, and reset minimums
.. ==========================================================================

===========================================================
Bench runs for rst_fab_n alone, and resets at their minimum
===========================================================

1 Tests
=======

The bench runs of the RTL at commit 0988cd2 had two weak checks of the
resets. Every reset was held for 40 ns, far above the minimum lengths of the
interface specification, section 2 (13.2 ns for ``rst_core_n``, 7.5 ns for
``rst_mem_n`` and 9.0 ns for ``rst_fab_n``). After each fab reset in the
loop of reset_mixed, the first AHB access could end in ERROR, and its ID data
was checked only when it had wait states. Two faults of the RTL were reported
behind these checks. A fab reset during a CLASS_RATE access lets the late
acknowledge of that access complete the next one, and the AHB slave decodes
transfers while its synchronized reset is still low.

The reset runs now hold each reset for its own minimum, in the
minimum-length cases, in each cycle of a crossing transfer and together.
Resets that only clear state before another run keep 40 ns. The first access
after a fab reset must be served with the right data, or get the complete
two-cycle ERROR at the first ``FAB_RESET_ERROR_EDGES`` clk_fab edges after
the release. The constant is 0, which serves every such transfer. Any change
of the AHB outputs between two clk_fab edges while ``rst_fab_n`` is high
fails every run.

Two tests were added to the run reset_mixed,test_mode. They are listed
below.

=====================  ==========================================================
Test                   Cases
=====================  ==========================================================
fab_release_edges      ``rst_fab_n`` for 9.0 ns, released at a random phase; an
                       ID read, a CLASS_QUANTUM write and a QUEUE_QUANTUM write
                       sampled at the last clk_fab edge before the release and
                       at each of the first three after it, in three rounds;
                       the wait of the ID read at the first edge against that
                       of an ID read at edge 14 (section 6)
fab_reset_slow_access  read of CLASS_RATE14 with the reset 6.6 ns after its
                       address phase; write of CLASS_RATE106 with the reset
                       7.3 ns after it and an ID read sampled 18.7 ns after the
                       release; resets 1 to 20 cycles into class-rate reads,
                       each followed by an ID read, and 2 to 20 cycles into
                       class-rate writes, each followed by a QUEUE_QUANTUM write
=====================  ==========================================================

2 Results on the present RTL
============================

Each test was run once in Verilator from the default start, with
``+verilator+error+limit+1000`` so that every case is reported, and again in
the four-state simulator from seed 1 with the same outcome. The table gives
the outcome of each.

=====================================  ==============  ==========================================================
Run or test                            Result          First lines printed
=====================================  ==============  ==========================================================
reset_mixed (restored loop)            fail, 8 of 8    ``fab reset 0 cycles into a write: read at clk_fab edge 2
                                                       after release ended with 1, not OKAY``
test_mode (fab release after it)       fail            ``fab release after test mode: write at clk_fab edge 2
                                                       after release ended with 1, not OKAY``
fab_release_edges                      fail, 63        ``AHB outputs changed 1.514 ns after a clk_fab edge
                                       errors          (hreadyout 0, hresp 1)``; ``ERROR to 000 dropped in its
                                                       second cycle``; ``ID read at release edge 1: ... returned
                                                       00000000 after 1 wait states``
fab_reset_slow_access                  fail, 33        ``ID after a fab reset in a class-rate read: ... returned
                                       errors          0000010e after 39 wait states``; ``... class-rate write:
                                                       ... returned 0000fef3 after 40 wait states``
reset_core (cases at 13.2 ns)          pass
reset_mem (cases at 7.5 ns)            pass
reset_mixed (resets together)          pass
registers (core reset at 13.2 ns)      pass
=====================================  ==============  ==========================================================

In fab_release_edges all 27 cases at the last edge before the release and at
the first two after it fail, and the 9 at the third edge pass. A transfer
sampled while the pin is low moves the AHB outputs when the pin rises (0.2 to
2.1 ns after an edge in the two simulators) and then ends in a one-cycle
ERROR and OKAY. At the
first edge after the release a read returns 00000000 and a write is lost
behind the same one-cycle ERROR. At the second edge each transfer gets a
complete ERROR. In fab_reset_slow_access 12 of the 20 resets into class-rate
reads, and all 19 resets into class-rate writes, spoil the next access:

.. code-block:: text

   ID after a fab reset 3 cycles into a class-rate read: read at clk_fab edge 6 after release returned 00000000 after 13 wait states, expected 43534801
   QUEUE_QUANTUM2 after a fab reset 2 cycles into a class-rate write: write of 000090bd at clk_fab edge 5 after release ended OKAY but the register reads 00000200

The bench sweep with two random starts gives 44 of 48 runs passed, the four
misses being the listed run, and sign-off's bench gives 17 of 18 items passed
with the run open.

3 Check of the tests
====================

A scratch copy of the RTL (not committed) was mended in two places. The
core half of the register bridge raises no acknowledge for an access whose
request fell while it was busy. The slave goes idle while the pin is low, and
refuses a transfer at the two edges after the release with a complete ERROR.
With ``FAB_RESET_ERROR_EDGES`` set to 2 to match, the run of the new tests
passes in Verilator from the default start and from random starts 1 to 3,
and in the four-state simulator.

The minimum-length cases were also run with the resets cut short. With
``rst_core_n`` at 1.0 ns, reset_core fails (``crd_ready low while the core
is out of reset``). With ``rst_fab_n`` at 0.6 ns, shorter than a clk_fab
period, the AHB outputs change 1.0 ns after an edge, also on the mended copy.
With ``rst_mem_n`` at 0.6 ns, reset_mem still passes.

4 Run times
===========

The run reset_mixed,test_mode took 0.8 s before. With the new tests it takes
2.8 s on the mended copy, where every case runs to its end, and 0.2 s on the
present RTL, where the first failure stops it. All twelve runs take about
35 s one after another in Verilator on this machine.

5 Not checked
=============

- Sign-off's gate-level runs, coverage and mutants were not run. The check of
  the AHB outputs between edges assumes outputs without delay, as in
  sign-off's gate-level runs.
- The reset_mem run cannot tell a mem reset of 0.6 ns from one of 7.5 ns, so
  its minimum-length cases show only that the minimum suffices.
- A transfer sampled while ``rst_fab_n`` is low ends OKAY with no effect in
  the bench, as the interface specification, section 11, gives. A master
  outside the fab reset then sees OKAY for a write that did not take place.

6 On the mended RTL
===================

With the register bridge and the AHB slave mended (commits 6c1219d and
e6756a1), the run reset_mixed,test_mode,fab_release_edges,
fab_reset_slow_access passed in sign-off's bench (18 of 18 items, commit
e70caf9 with both merged), with ``FAB_RESET_ERROR_EDGES`` at 0: every
transfer sampled after the release is served. Its listed miss and pending
row were removed. The port hold flop was later made one that the pin resets
(commit 329dcf2), with the same behaviour at every edge, and the run passed
again (18 of 18 at commit 69cca58). The old read case, test=fab_reset_read,
passes too (ID reads 0x43534801 after 40 wait states).

7 Wait at the first edge after the release
==========================================

In each round of fab_release_edges the ID read sampled at the first clk_fab
edge after the release is timed. The interface specification, section 9,
gives it one wait state more than at the second edge. The test compares it
with an ID read sampled at edge 14, where clk_core stands as at edge 2, since
four clk_fab cycles are nine clk_core cycles to within 1 ps. The release falls
in the first half of the cycle in rounds 0 and 2 and in the second half in
round 1. It follows a clk_fab edge that clk_core follows by 0.65 to 1.0 ns.
With clk_core 0.30 to 0.53 ns after that edge, the crossing to the core
absorbs a release of the slave one edge early, and the read at the first edge
waits 7 cycles either way.

On the present RTL the read at the first edge waits 8 cycles and the one at
edge 14 waits 7, in both halves, from zeros, all ones and random starts 1 to
4. A copy of the RTL whose fab reset synchronizer clocks its first stage on
the falling edge of clk_fab releases the slave one edge early when the pin
rises in the first half of a cycle. There the read waits 6 cycles, and the
run fails from each of those starts. In the second half it waits 8, as on the
present RTL. The run reset_mixed,test_mode,fab_release_edges,
fab_reset_slow_access takes about 0.1 s longer in Verilator (2.2 s before,
2.3 to 2.5 s after, from zeros, all ones and random starts 1 and 2).
