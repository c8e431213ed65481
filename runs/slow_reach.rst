.. ==========================================================================
.. slow_reach.rst: slow queues that ran dry at the slower reach
.. ==========================================================================

=====================================================
The reach of a slow queue and the pace of its picks
=====================================================

1 Failure
=========

Two classes of one credit-paced channel, quanta 4096 (A) and 128 (B), one
queue each, rings of 64 kept nearly full, lengths 512 and reads of 400 ns
in request order, left the bound of interface specification section 10 at
12 to 16 M/s a class. With one credit every 64 cycles A was granted 794 times
and B 50 times in 60 us, 16:1 where the quanta give 32:1. A quarter of A's
line reads went out only 5 descriptors ahead of its grant index, each such
line came after A had granted its last cached descriptor, and B, then alone,
was granted out of turn with its debt cleared (interface specification
section 14.7). Four classes of a channel at 9 to 20 M/s beside twenty busy
channels left the bound in the same way, and so did two queues of one class
with queue quanta 4096 and 128.

2 Cause
=======

A line read four picks later has four picks less to spare. Row 0 of a line
becomes installable four picks before it is needed, and row 1 four picks
after row 0, so row 1 waits four picks longer than row 0. The mark that
shortened the reach counted the wait of either row. At 13 to 16 M/s row 1
of a line read at the slow reach waited about 200 cycles and marked the
class slower, while row 0 had no time to spare. The queue then read its next
line five picks ahead, 310 to 420 ns at these rates, less than a 422 ns read
and its install, and ran dry at the line's end. Starving stepped the mark
back, the next wait set it again, and the cycle repeated.

A wait also spans one stretch of picks only. A class that takes turns with
other classes is picked in bursts at its channel's pace, so a row whose wait
included another class's turn could mark it while its own turn still came
too fast for the shorter reach. The slower mark was also one per class, so a
fast queue of a class took the reach that a slow queue of the class earned.

3 Fix
=====

Only the first row that a line needs, row 0 or row 1 of a line read again
from slot 4 on, now marks its queue slow or its class slower. Its wait is
what the line would have to spare if read four picks later, so with reads
of 422 ns queues are marked slow below about 13.5 M/s and slower below about
7.5 M/s, each with at least 192 cycles to spare at the sample.

The tracker keeps the reach each line was read at (full, slow, slower, or a
restart) in two bits. A first row of a line read at the full or slow reach
that is staged without waiting, with one to four descriptors cached and the
reach not cut, would have come too late four picks later. It holds its class
at that reach: the class's keep_full or keep_slow flag is set, the shorter
marks of the class are cleared, and they are not set again until a queue of
the class restarts. A fast queue of a class holds its class, so a slow queue
of the same class no longer lends it the slower reach. The mark, hold and
step-back events are registered before they fan out to the 128 class and
512 queue flags. Specification section 7.5 and interface specification
sections 14.4, 14.6 and 14.8 give the rule.

Two forms were set aside. A slower mark owned by the queue that set it
(two bits a class) mended the first case and the queues of one class, but
four classes beside busy channels still left the bound from 5 of 36 random
starts, as on the parent. Holding a class after a starve as well missed
test=in_flight from 3 of 5 random starts (98.93% shaped), since its queues
starve at the start of their turns while the reach is cut.

4 Figures
=========

The probe runs of this change are of commit 6ba19e3, whose logic commit
1859424 keeps. They come from a bench copy in the build folder with a probe
test (not committed). Case 1 is the failure of section 1, one credit every
N cycles, measured 60 us after 10 us. Case 2 has two to four classes of
random quanta 64 to 9,000 and lengths 1 to a random maximum up to 1,500, one
credit every 44 to 96 cycles, twenty other channels kept full, and is
measured over 1,200 grants of the channel from 8 us after its first grant.
The probe checks the bound on the whole window for each pair of classes.
The table gives the runs, each from the random start named.

============================================  ==================  ==================
Run                                           Parent (785c6e2)    This change
============================================  ==================  ==================
case 1, N = 60, start 1, A:B grants           867:33, outside     873:27, within
case 1, N = 62, start 1                       834:38, outside     846:26, within
case 1, N = 64, start 1                       794:50, outside     819:25, within
case 1, N = 40 to 100, start 1, outside       7 of 61             0 of 61
case 1, N = 56 to 67, starts 2, 3, outside    14 of 24            0 of 24
case 1, N 48 to 56 and 0 to 12, 3 starts      6 of 9              0 of 9
case 2, starts 1 to 36, outside               5 of 36             0 of 36
case 2, 31 busy channels, starts 1 to 8       2 of 8              1 of 8
slow_rates, zeros, ones, starts 1 to 10       12 of 12 miss       0 of 12
slow_rates, starts 11 to 22                   not run             1 of 12 (14)
============================================  ==================  ==================

test=slow_rates from start 14 drops five lines of the four classes of part
two, and classes 0 and 1, and 1 and 3, leave the bound. The drops are age
give-ups of rows that wait while the other channels fill the row buffers.

The bench figures below come from the sweep's runs from zeros, ones and
random starts 1 to 4, of the parent's RTL before test=slow_rates was merged,
and of this change (commit 6ba19e3).

=====================================  ==================  ==================
Run                                    Parent              This change
=====================================  ==================  ==================
workload, rate                         900.1 M/s           900.1 M/s
fast_reads, 20 ns                      899.6 to 900.1 M/s  899.6 to 900.1 M/s
fast_reads, 60 ns                      890.0 to 900.1 M/s  890.0 to 900.1 M/s
fast_reads, 60 ns, repeated reads      0 to 81             0 to 81
busy_bank                              807.0 to 869.8 M/s  800.6 to 866.8 M/s
slow_class, A:B                        419:13 to 421:13    418:13 to 422:13
credits,in_flight, shaped              99.73% to 100.27%   99.68% to 100.27%
=====================================  ==================  ==================

The sweep of the parent's RTL from zeros, ones and random starts 1 to 30
passed 383 of 384 runs, the listed fast_reads miss aside. On this change,
with test=slow_rates, it passed 156 of 157 runs from zeros, ones and starts
1 to 10 (commit 6ba19e3), and 104 of 105 from starts 1 to 6 (commit
1859424), each with the listed miss alone.

Synthesis of commit 1859424, by the flow's script with reports of the
flags' paths added, gave 142,804 cells, 29,129 of them registers, area
32,281.6 and a clk_core estimate missed by 245 ps, against 140,721 cells,
28,780 registers, 31,973.9 and 254 ps on the parent. The worst path is still
``p5_class`` to the state banks, outside this change. By ideal clocks the
slow, slower and hold flags end with 90 ps or more to spare, where the
parent's slower flags ended at -225 ps, ``p3_slow`` ends at +93 ps (parent
+13 ps), and ``push_two`` at +4 ps (parent +37 ps). Forms of the same
function gave 143,071 to 146,456 cells and 249 to 289 ps.

5 The slow reach at 10 M/s
==========================

Sign-off's control draw (run 46) had one survivor: the slower mark of the
evaluated class held at 1, so that every slow queue read at the slower
reach. No bench run had a rate at which a slow queue reads at the slow
reach and the slower one costs something that the bench judged. The line
reads of A that start fewer than 8 descriptors ahead of its grant index,
counted at the CXL request port, were printed but not judged.

From commit e0fbbbf ``slow_rates`` has a third part, classes A and B of
part one at one credit every 88 cycles (A near 10 M/s), between the rates
at which a queue is marked slow and its class slower. At every pace of
parts one and three a short line read of A now fails the run. Part three
runs after part two's window, so parts one and two keep their times and
random draws, and the listed miss of start 14 is unchanged.

=========================================  ===========================  ===========================
Run                                        RTL                          Slower mark held at 1
=========================================  ===========================  ===========================
slow_rates, 88 cycles, short line reads    0 of 12 (every start)        13 of 13, BENCH FAIL
slow_rates, 58, 62 and 64 cycles, short    0                            --
sweep, zeros, ones, starts 1 to 20         262 of 264, listed misses    --
=========================================  ===========================  ===========================

The mutant fails from zeros, ones and random starts 1 to 4. In its run the
pair check alone passed, with B ahead by 4.0 rounds where the bound allows
6.1. The third bench run grew by about 1.4 s. Sign-off's
mutants check on commit e0fbbbf (run 48) caught 29 of 30 mutants of all
modules and 20 of 20 of the control logic.

6 Open
======

A class held at a reach stays held until one of its queues restarts, so a
backlogged class that was once picked in a burst, or a slow queue beside a
faster one in its class, keeps the longer reach and holds its rows for
longer. Beside twenty or thirty-one busy channels this drops lines that the
parent did not drop (test=slow_rates from start 14). No layout, gate-level
bench, four-state run, mutants check or equivalence check was made of this
change, and the case of commit f24833e was judged only by the probe's case
2 with twenty and thirty-one busy channels.
