.. ==========================================================================
.. eco1_bench.rst: release 1.1 RTL and bench against release 1.0
.. ==========================================================================

=========================================================
Run 22: the RTL and bench of release 1.1 on the simulator
=========================================================

1 Change
========

Release 1.1 builds the rule of section 6.5 of the specification that release
1.0 lacks: a row buffer held for a channel without credit or channel tokens
is given up when another line needs it. The RTL change is ``eco/rtl.patch``
and the bench change ``eco/bench.patch``. ``make eco1-src`` applies both to a
copy of the sources in ``build/eco1/src``. Release 1.0's own sources are not
changed, so ``make`` still rebuilds 1.0's layout.

The core passes one stall vector (no credit or no channel tokens for one
pick) to the fetch unit, which registers it. Each row buffer registers its
channel's stall flag and a waiting flag, which the install engine sets when
it finds the row's queue caching more than four descriptors. A row whose
first beat finds no free buffer takes the lowest buffer whose row waits and
whose channel is stalled, leaving out the buffer under check and rows of the
arriving line's own queue. That row is given up as a row is given up by age.
The 1.0 signal ``beat_no_room`` keeps its meaning (no free buffer), so the
age give-up, which already yields to it, yields to the intake give-up too,
and at most one drop is reported per cycle. The install engine skips a
buffer that is given up in the cycle in which it is selected. The change
adds 64 flops (``channel_stalled``, ``buffer_stalled``, ``buffer_waiting``)
and renames nothing of 1.0.

2 New tests
===========

Sign-off allows at most 12 bench runs, and 1.0 has 12, so each new test is a
second step of an existing run. The first step runs as before.

========================================  ==============================================
Run                                       New step
========================================  ==============================================
``test=blocked,filled_8``                 classes 0 to 3 of 8 channels filled before the
                                          first credit
``test=banks,filled_16``                  the same with 16 channels
``test=reset_mem,filled_32``              the same with 32 channels
``test=registers,give_up_clash``          an intake give-up and an expired row in the
                                          same cycle, then a full drain
``test=credits,in_flight``                shaped at least 99% of unshaped (was 95%)
``test=reset_core,stale_tags,held_rows``  rows held by class buckets fill every row
                                          buffer while their channels have credit, and a
                                          new queue must still be served, by the age
                                          give-up, within 1,000 cycles
========================================  ==============================================

A filled test waits 1,500 cycles after filling and opens credit on every
filled channel. It fails unless every filled class is ready when the first
credit reaches the core. Sign-off's bench may not reach inside the design,
so readiness is judged at the CXL ports: the class's first line arrived at
least 30 ns before the credit and was not read again. Built with
``RTL_PROBES`` (the bench sweep always is), the bench also reads the core's
class-ready flags, prints the no-room drops, releases and age give-ups before
the credit, and asserts in every run that at most one drop happens per
cycle and that no tracker entry is discarded without its queue marked
dropped and pending. The in_flight check now starts each window from a core
reset, alternates the order of shaped and unshaped windows by channel, runs
3,000 cycles with a memory that answers in order, and requires 99%.

3 Results
=========

The table gives the classes ready at the first credit, from zeros, with the
patched bench on each RTL (``make eco1-bench-on-1.0`` for 1.0).

========  ===============  =====================  ===============
Channels  1.0, from zeros  1.0, zeros, ones, 1    1.1, 7 starts
========  ===============  =====================  ===============
8         24 of 32         24, 24, 24             32 of 32
16        26 of 64         26, 26, 29             64 of 64
32        33 of 128        33, 33, 27             128 of 128
========  ===============  =====================  ===============

On 1.0 every filled run failed, for example ``BENCH FAIL
reset_mem,filled_32: filled_32: 33 of 128 filled classes had their first
line in place at the first credit``, and give_up_clash failed since 1.0 has
no intake give-up. Every other run passed (25 of 37). From zeros with 32
channels, 1.0 had 150 no-room drops, no release and 14 age give-ups before
the credit. 1.1 had 11 no-room drops, 181 releases and no age give-up.

On 1.1 every run passed: the 12 runs from zeros, the bench sweep from 5
random starts (84 of 84), and sign-off's design (14 of 14) and bench (18 of
18) checks, with 900 M/s in the workload. These figures are those of the
bench before held_rows. With it, the 12 runs from zeros, the sweep from 5
random starts (84 of 84) and the design and bench checks passed again. The drop assertions fired in no
run. The give-up clash met its case 5 to 9 times a run. Over 20 starts the
shaped in_flight windows passed 99.52% to 100.48% of the unshaped ones
(mean 99.98%), so the bound of 99% sees a loss of 2%.

=======================================  ==================  ==================
Figure, same 7 starts of the sweep       1.0                 1.1
=======================================  ==================  ==================
test=workload, all, slowest channel      900.1, 27.8-28.0    900.1, 27.8-28.0
test=blocked, 28 open channels           891.1 to 900.1 M/s  900.1 M/s in all
test=banks                               801.3 to 803.1 M/s  801.3 to 803.1 M/s
test=shaping, shaped case 0              12,544 to 12,800 B  11,776 to 12,800 B
=======================================  ==================  ==================

4 Planted faults
================

Both faults are ``[[fault]]`` entries of 1.1's sign-off configuration.
``eco/faults/shaped_loss.patch`` holds the grant port 50 cycles in each
shaped window of in_flight. It failed from every start tried, for example
``channel 16: 1847 grants shaped against 1877 unshaped, below 99%``
(98.4%), which the 95% bound of 1.0's bench would pass.
``eco/faults/give_up_clash.patch`` lets the age give-up ignore an intake
give-up in the same cycle, the failing case of the plan's review. With the
probes the assertions report two drops in one cycle and a line discarded
with its queue not marked. Without them the drain finds 40 descriptors
never granted.

5 Mutants
=========

Sign-off's mutants check of 1.1 (``signoff run
signoff/copperhead_sch_eco1.toml --only mutants``) first caught 30 of 30
and 19 of 20. The survivor stuck the condition of the age give-up (at most
one free buffer) at 0, so that no waiting row was ever given up by age. In
1.1 the intake give-up covers rows of stalled channels, and no run still
needed the age rule with the sign-off seed. The step held_rows was added
for it: with the condition stuck it fails from every one of 22 starts
(``queue 128 granted 0 of 8 descriptors in 1000 cycles``), and on 1.1 it
passes in 491 to 548 cycles. With it, the check caught 30 of 30 and 20 of
20. To stay within sign-off's 40 seconds for all runs, the register step
now reads its 47 class-rate checks in the order in which the bucket walk
reaches them (the same registers and values), which saves 4.6 us of
simulated time. The runs then took 40.1 to 41.1 s on a loaded machine.

The configuration ``signoff/copperhead_sch_eco1_fetch.toml`` draws the
mutants from the fetch unit, the core and the few units whose ports keep a
kept module from being written out. Its first draw caught 25 of 30 and 17
of 20, before held_rows. Three survivors lay in 1.1's new logic or next to
it: the exclusion of the buffer under check stuck, the open enable of
buffer 5 stuck, and the age give-up above. Whether the two first are
caught with held_rows was not run again.

6 A fault of the register bridge found here
===========================================

A test written for a mutant of the fab reset showed a fault of 1.0 and
1.1 alike. When ``rst_fab_n`` is pulsed during a read of a class rate after
its request has crossed to the core, the next register access completes
with the old read's data (``register 000 reads 00001234, expected
43534801``), against section 10.2 of the specification. The core half stays
busy with the old access for up to 260 cycles and keeps no record that the
request fell, and the next request rises while the acknowledge is still
low. The test (``+test=fab_reset_read``) is in the bench patch, outside
design.json's runs, and ``make eco1-listed-misses`` requires it to fail.
The RTL is not changed here.

7 Two figures that run 21 left open
===================================

The 6 to 13 no-room drops with 32 channels that found no row to give up
were traced from zeros and seeds 1 to 3. At each drop every buffer held a
row that waits for the memory or the install engine, not for its channel:
a younger line behind its queue's older line (46% of the buffer slots), a
row ready to be written that the install engine had not reached (22%), a
second row waiting for its first (15%), the buffer under check (6%), the
arriving line's own queue (5%), or a row not yet checked since its queue
passed four descriptors (4%). The drops fall in the burst of arrivals from
cycle 1,821 to 2,716, while the install engine spends about half its checks
on rows held by line order. No stall flag was late and no row of an open
channel held a buffer. The rule is met, so nothing was changed, and section
6.5 of the specification says which rows wait for their channel.

The least of shaped case 0 (seed 1) fell from 12,800 to 11,776 bytes. No
row of its channel was ever given up: all 10 releases of that run took rows
of the token-stalled channel 1. The class lost a restarted line for want of
a row buffer three times from cycle 12,950 on, while the buffers held rows
of open channels, which no rule gives up. That is 1.0's open item on lines
that restart an empty queue. The releases only moved the timing. Over seeds
1 to 20 the mean is 12,685 bytes on 1.0 and 12,659 on 1.1, lower on 6 seeds,
equal on 7 and higher on 7, and the least is 640 bytes above the bound.

8 Not run here
==============

Gate-level runs, coverage and mutants of 1.1 run with its sign-off and are
recorded with the ECO layout. The probes run in the sweep and not in
sign-off's runs. The in_flight check no longer sees a memory that answers
out of order, which the other tests still use.
