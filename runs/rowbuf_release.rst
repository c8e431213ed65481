.. ==========================================================================
.. rowbuf_release.rst: row buffers given up by stalled channels
.. ==========================================================================

==============================================================
Run 21: the release of row buffers held for stalled channels
==============================================================

1 Change
========

Section 6.5 of the specification gives up a row buffer held for a channel
without credit or channel tokens when another line needs it. Run 20 found
that the RTL drops the arriving line instead, and that with every class of
32 channels filled before the first credit most classes were not ready when
it came. This run builds the rule in ``sch_fetch`` on the RTL of e379998 and
measures it on the RTL bench. The change is kept on branch ``rowbuf``
(commit 66b38e6) and is not part of release 1.0, whose RTL is d7ea47b. The branch was not kept in the repository, whose history is that
of main alone. Release 1.1 builds the change again as a functional ECO
(runs 22 and 23).

The core now passes the credit and token flags of each channel (credit and
channel tokens for one pick, as the channel arbiter reads them) to
``sch_fetch``, which registers a 32-bit stall vector. Each row buffer
registers the stall flag of its queue's channel and a flag that the install
engine has found the row waiting for its queue to drain. When the first
beat of a row finds no free buffer, a priority pick over the sixteen buffers
takes the lowest buffer whose row waits and whose channel is stalled. The
buffer under check and rows of the arriving line's own queue are left out.
The row in that buffer is given up as a row is given up by age. Its queue
is marked dropped and pending, the other row of its line is thrown away, and
the arriving row is written into the buffer. Where no buffer qualifies, the
arriving line is dropped as before. The age rule is kept. The install engine
skips a selected buffer that is no longer full, since the buffer may have
been given up in the cycle after its selection. Rule 6 of section 14.8 and
the row-buffer text of section 14.6 of the interface specification now
describe this.

2 What was run
==============

The bench sweep was run from zeros, all ones and 5 random starts, and again
from 20 random starts, on this RTL and on a copy of the RTL of e379998, with
four jobs. The four-state reset check and the lock, design, bench and
coverage checks of sign-off were run on this RTL. A scratch copy of the
bench (not committed) rebuilt the first test of run 20 from its description.
After the core reset of grant_order it fills classes 0 to 3 of channels 0 to
N-1, waits 1,500 cycles and opens a credit window of 64 on every filled
channel. It counts the classes ready in the cycle in which the first credit
reaches the core, and the no-room drops, releases and age give-ups before
it. The commands are listed below, from the repository root.

.. code-block:: text

   SWEEP_JOBS=4 nice -n 19 tests/bench_sweep/run.sh 5
   SWEEP_JOBS=4 nice -n 19 tests/bench_sweep/run.sh 20
   SWEEP_JOBS=4 nice -n 19 tests/bench_sweep/run.sh 5 build/rtl_base
   SWEEP_JOBS=4 nice -n 19 tests/bench_sweep/run.sh 20 build/rtl_base
   nice -n 19 tests/reset_xcheck/run.sh
   nice -n 19 signoff run signoff/copperhead_sch.toml --only lock,design,bench,coverage --out build/bench_check -j 3

``build/rtl_base`` held the RTL of e379998, and the reset check ran with
``SIM_FOUR_STATE`` as the tools' make include sets it.

3 Bench figures
===============

Every run passed on both RTLs, 84 of 84 with 5 random starts and 264 of 264
with 20. The reset check passed with 1,458 core samples. Sign-off passed
lock (2 of 2), design (14 of 14), bench (18 of 18) and coverage (3 of 3),
with a bench grant figure of 900 M/s. The table gives the least and most of
each figure over the 22 starts of the sweeps with 20 random starts. The
bounds are 781 M/s and 24.414 M/s for the workload, 683.6 M/s for
test=blocked and 11,136 bytes for shaped case 0.

==========================================  ==================  ==================
Figure, least to most over 22 starts        RTL e379998         This RTL
==========================================  ==================  ==================
test=workload, all channels                 900.0 to 900.1 M/s  900.0 to 900.1 M/s
test=workload, slowest channel              26.8 to 28.0 M/s    26.8 to 28.0 M/s
test=blocked, 28 open channels              889.8 to 900.1 M/s  900.1 M/s in all
test=blocked, slowest open channel          28.3 to 31.7 M/s    31.0 to 31.7 M/s
test=banks, 128 classes                     801.3 to 808.8 M/s  801.3 to 808.8 M/s
test=shaping, shaped case 0                 12,288 to 13,056 B  11,776 to 13,312 B
==========================================  ==================  ==================

The workload and banks figures are the same start for start. In
test=blocked the four channels without credit no longer hold row buffers
against the 28 others, which reach the full rate from every start. Shaped
case 0 spreads wider. Its least, 11,776 bytes from seed 1, is 640 bytes
above the bound, and why it moved was not traced. The sweeps with 5 random
starts gave the same figures for their 7 starts.

4 The 32-channel case
=====================

The table gives the scratch test from five starts with 32 channels, and from
zeros with 8 and 16.

========  ========  ==========  ==========  ==========  ==========  ========
Channels  Start     Ready,      Ready,      No-room     No-room     Releases
                    e379998     this RTL    drops,      drops,      before
                                            e379998     this RTL    it
========  ========  ==========  ==========  ==========  ==========  ========
32        zeros     27 of 128   128 of 128  149         13          166
32        all ones  27 of 128   128 of 128  149         13          166
32        seed 1    29 of 128   128 of 128  150         6           160
32        seed 2    27 of 128   128 of 128  151         9           164
32        seed 3    31 of 128   128 of 128  148         8           169
16        zeros     30 of 64    64 of 64    79          0           70
8         zeros     27 of 32    32 of 32    25          0           23
========  ========  ==========  ==========  ==========  ==========  ========

The rebuilt test gives 27 classes ready from zeros where run 20 gave 31, and
27 with 8 channels where run 20 gave 23, so it is not the bench of run 20
cycle for cycle. The no-room drops with 32 channels agree with run 20's
within one. With the release, every filled class was ready at the first
credit. Why the no-room drops that remain found no row to give up was not
traced.

A first version gave up any full row of a stalled channel. It left 65 to 71
of 128 classes ready from the same five starts. A row that has just arrived
is full and stalled, so the next arriving row can take its buffer before the
install engine reaches it, and the first line of an empty queue is lost.
This was inferred from the counts and the second version, and not traced. That version also passed the sweep with 5
random starts, and its figures are not given.

5 Added logic
=============

This count was read from the RTL and not from a netlist. The change adds 64
flops, being 32 for the stall vector, 16 for the buffers' stall flags and 16
for their waiting flags. Each buffer's stall flag comes through a 32-to-1
multiplexer from the stall vector. The pick is one priority pick over 16
candidates. Each candidate is an AND of flops with a 9-bit equality compare
against the arriving row's queue and a 4-bit compare against the buffer
under check. It gives a 4-bit buffer number that selects the given-up row's
queue (9 bits), tag (6 bits) and row (1 bit) through 16-to-1 multiplexers.
Each of the 64 tracker entries gains a compare of that tag. The deepest new
path runs from the candidate flops through the pick and the queue
multiplexer to the drop port. Counted in logic levels it is no deeper than
the present path from the buffer under check through the 512-to-1 read of
the dropped flags to that port. No timing was run.

6 Flow to GDS
=============

The flow was then run from synthesis through the ECO stage and GDS on a
clean clone of branch ``rowbuf`` (``make THREADS=8``, 9 minutes), in a build
folder of its own after the release run had ended. The table compares the
flow's own figures with those of the same flow on the release commit (run
19). These are the flow's timing and not sign-off's.

=======================================  ===============  ===============
Figure                                   Release 1.0      Branch rowbuf
=======================================  ===============  ===============
Synthesized standard cells               137,527          138,732
Registers                                28,246           28,310
Setup at SS, func, after routing         +57.9 ps         +26.1 ps
Setup at SS, func, after the ECO stage   +56.9 ps         +26.1 ps
Hold at FF, func, after the ECO stage    +14.2 ps         +14.7 ps
Router violations                        0                0
=======================================  ===============  ===============

The worst path after the ECO stage runs inside the shaper
(``fold_row`` to ``bank_write_data``), not through the new logic, and the
worst path into ``sch_fetch`` (from ``p4_valid`` of the queue stage to
``commit_pending``) has +42.3 ps. The drop of 31 ps follows from a placement
that the added logic moved, and was not analysed further.

7 Not run
=========

No gate-level simulation, equivalence proof or sign-off timing was run on
this RTL, and the layout of section 6 was not signed off. Of sign-off only the four checks above were run, and the
mutants check was not. The grant order of the 32 channels after
the first credit, the replays of run 20 and the shaped lone channel were not
looked at again. Section 6.5 of the specification still states the
deviation as open, and row R13 of the review table still names it. The
choice of the lowest qualifying buffer was not compared with another order.
