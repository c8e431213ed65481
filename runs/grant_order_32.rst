.. ==========================================================================
.. grant_order_32.rst: class order of 32 channels, shaped lone channel
.. ==========================================================================

=========================================================================
Run 20: the class order of 32 backlogged channels, and a shaped channel
=========================================================================

1 Observations
==============

Two things seen while the bench runs grant_order and in_flight were written
had been left unexplained. With all 32 channels backlogged, four classes each
and every class filled before the first credit, channel 0 granted class 1 at
its grant 3, where the model's lone-channel order gives class 3, and channel
14 was granted right after channel 11. A shaped lone channel also passed 0.2%
to 6.8% more grants than the same channel unshaped when the memory had
latency jitter. This record gives the cause of both on the RTL of d7ea47b and
the bench of 3c29800. No RTL, bench, model or test list was changed.

2 What was run
==============

A scratch copy of the bench (not committed) was built as the bench sweep
builds it, with two jobs. It added two tests and a trace of every
``clk_core`` cycle. The trace holds the arbiter's eligible vector, pick and
pointer, every channel's credit, token and class flags, the class stage's
ready, busy and positive vectors, one channel's deficits and cached
descriptors, and every install and drop. At each drop for want of a row
buffer it also lists the queue, age and channel credit of all sixteen
buffers. The first test repeats the setup of grant_order after its core
reset and fills classes 0 to 3 of channels 0 to N-1 (queue 0 of each class,
lengths 512, 384, 640 and 256 bytes, 24 descriptors kept). It then waits
1,500 cycles, opens a credit window of 64 on every filled channel and
records 3,000 cycles. The second runs the windows of in_flight, two or
three per channel, with the memory jitter and the shaping of each window set
by plusargs. Two scratch
scripts replayed on the traced flags the rules of the interface
specification (sections 10 and 14.7), and a cycle model of one channel's
class loop was fed with the traced class readiness.

3 Grant order with 32 channels
==============================

The observation reproduces. From zeros, queue 12 (channel 0, class 3) read
its lines six times before the first credit. Each time the first line found
all sixteen row buffers full of rows of channels without credit and was
dropped, and the second was thrown away with it. At the last of these drops
every buffer held a row of a queue that already cached eight descriptors.
Channel 0's fourth pick then found class 3 not ready, and the class stage
served class 1, whose deficit was still positive. Channels 12 and 13 held
credit but had no class ready, so the arbiter passed over them. The lines
below are from that trace, with fields left out where marked. Kind 100 is a
line that found no buffer free, and the P1 line is the replay's.

.. code-block:: text

   D 1928 q 12 kind 100 free 0 qcount 0
   B 1928 buf 0 valid 1 full 1 q 176 age 5 qcount 8 credit 0
   B 1928 buf 15 valid 1 full 1 q 244 age 5 qcount 8 credit 0
   M 1952 credits
   G 1965 ch 0 cls 0 q 0
   G 1967 ch 0 cls 1 q 4
   G 1971 ch 0 cls 2 q 8
   P1 cycle 1969 channel 0: ready [1, 1, 1, 0] busy [0, 0, 1, 0] pointer 3 deficits [0, 128, -128, 512] -> model 1, RTL 1
   G 1975 ch 0 cls 1 q 4
   T 1976 en 1 pv 1 pc 14 ptr 11 elig 0003c08b cr1 0007ffff ... c1 eb5bc88b ...

The table gives the figures of four starts. All ones gave the figures of
zeros. The replays took each arbiter pick and each class pick from the traced
flags by the rules of sections 10 and 14.7 of the interface specification.

=====  ================  ==================  ===========  ============  =================
Start  Classes ready at  No-room drops       Arbiter      Class picks   First 400 grants
       the first credit  before it, all      picks as     as replayed   with the lone-
                         buffers held for    replayed                   channel class
                         creditless queues
=====  ================  ==================  ===========  ============  =================
zeros  31 of 128         149 of 149          all          2,578 of      89
                                                          2,578
1      32 of 128         149 of 149          all          2,531 of      144
                                                          2,531
2      30 of 128         152 of 152          all          2,448 of      85
                                                          2,448
3      29 of 128         149 of 149          all          2,451 of      116
                                                          2,451
=====  ================  ==================  ===========  ============  =================

Channel 0 first left the model's order at grant 3 (class 1 for 3) from
zeros and seeds 2 and 3, and at grant 14 from seed 1. Of the 149 no-room
drops from zeros, 146 were lines of a queue that cached nothing. The run
was repeated from zeros with fewer filled channels. The table shows that the
order holds while the second lines of all filled queues fit in sixteen
buffers.

========  ===========================  =============  ====================
Channels  Classes ready at the         No-room drops  Channels with the
          first credit                 before it      model's first 40
========  ===========================  =============  ====================
1, 2      all                          0              all
3         12 of 12                     9              1 of 3
4         16 of 16                     12             1 of 4
8         23 of 32                     24             1 of 8
16        27 of 64                     80             0 of 16
32        31, 59, 114 of 128 (1,500,   149, 315, 593  0 of 32
          3,000, 6,000 cycles' wait)
========  ===========================  =============  ====================

The channel arbiter and the class stage do what the interface specification
asks. A channel is picked only with a class that can be picked, and a class
only with a descriptor in the head cache (section 10). In the RTL these are
lines 43 to 71 of ``sch_channel_arbiter``, lines 59 to 121 of
``sch_class_stage`` and line 179 of ``sch_core``. The order with 32
channels differs from the lone-channel order because classes are not ready,
and the model's lone-channel order assumes that every class stays ready.
Classes lack descriptors because lines are dropped for want of a row buffer
(specification, section 6.5, and rule 6 of section 14.8 of the interface
specification). A row of a queue's second line waits in its buffer until the
queue caches at most four descriptors (rule 5), which takes grants, and 128
filled queues without credit want 256 such rows against sixteen buffers. With three or four channels
every class was ready at the first credit, but queues whose second line had
been dropped or given up while they filled ran empty after their eight
cached descriptors, and the order left the model's at grants 14 to 24.

One point is not as specified. Section 6.5 of the specification gives up a
row buffer held for a channel without credit or channel tokens when another
line needs it. ``sch_fetch`` has no credit or token input. It drops the
arriving line whenever no buffer is free (``beat_no_room``, line 476) and
gives up a waiting row only by age (``check_give_up``, lines 530 to 532,
after 8 ticks with at most one buffer free). Every no-room drop before the
first credit met the specification's condition. Under it the first line of
queue 12 would have taken a buffer, and class 3 of channel 0 would have been
ready at the first credit. This was inferred and not simulated. Rows given
up that way would still leave their queues marked dropped, so later grants
would still leave the model's order. The RTL and section 6.5 therefore
disagree, and as the specification stands this is a design fault. It was not
mended here.

4 Shaped lone channel
=====================

Shaping adds no grant. The bench runs the unshaped window of a channel
first and the shaped one second, and the second window of a channel passes
more grants whatever the shaping. From seed 3 with 20 ns of jitter, shaped
and unshaped windows in the same place gave the same trace cycle by cycle
(picks, eligibility, class state). In every pair compared in the table they
gave the same grants. No shaped window let the channel balance fall below
284,160 bytes. From seed 3 ``token_one`` stayed high, and ``token_two`` fell
only in cycles that followed no pick of the channel, when the arbiter reads
``token_one``. The table gives the second window of each channel against its
first, for channels 16, 8 and 27 from zeros, all ones and seeds 1 to 20 (66 pairs), and
from zeros, all ones and seeds 1 to 6 after test=credits (24 pairs). Zeros
and all ones gave the same figures.

==============================  ======  ======================  ===================
Windows                         Jitter  Second against first    Pairs with more
                                        (least, mean, most)     grants in the
                                                                second
==============================  ======  ======================  ===================
unshaped, shaped (in_flight)    none    +2.1%, +3.7%, +4.8%     66 of 66
unshaped, unshaped              none    the same, grant for     66 of 66
                                        grant
unshaped, shaped                10 ns   +1.3%, +4.0%, +9.0%     66 of 66
unshaped, shaped                20 ns   +0.4%, +4.3%, +10.4%    66 of 66
each other order of the two     20 ns   the same as the line    66 of 66
windows                                 above, grant for grant
credits, then unshaped, shaped  20 ns   -5.2%, +4.2%, +9.5%     23 of 24
==============================  ======  ======================  ===================

A third unshaped window gained a further 2.4% to 7.9% without jitter and
1.3% to 8.4% with 20 ns. The count follows the class deficits at the start
of the window. With quanta of 65,535 bytes and 512-byte grants a round lasts
128 grants of each class. A class whose deficit is spent waits until every
ready class has spent its own and none is in flight (interface
specification, section 14.7), and each class can be picked only once in six
cycles (specification, section 4.2). With k classes to serve the channel
makes at most k picks in six cycles. At a channel's first use its classes
turn ready about 60 cycles apart as their first lines arrive. Class 0, alone,
is served and its deficit cleared at P5, and the others are held at one
quantum, so the first window starts with unequal deficits. The table gives
channel 16 from zeros without jitter.

======  ================================  =========================  ======
Window  Class deficits at the start       Cycles with only spent     Grants
                                          classes free
======  ================================  =========================  ======
1       0, 27,647, 33,791, 39,423         150                        1,209
2       -3, 5,116, 10,748, 16,892         102                        1,247
3       59,897, 59,896, 60,408, 60,408    14                         1,323
======  ================================  =========================  ======

The cycle model of the class loop, fed with the traced readiness, gave the
RTL's count within 5 grants in all nine windows of that run. Jitter widens
the spread, since it moves when classes turn ready and drops a line now and
then. In the pair from seed 1 after test=credits, class 3 of the second
window was not ready for 158 cycles after five drops. This is the behaviour
that sections 4.2 and 14.7 give (``sch_class_stage``, lines 65 to 66, 92
and 112 to 120). It is not a design fault, and the shaper plays no part in
it.

5 The class stage and its description
=====================================

Section 14.7 of the interface specification says that at a round start
every ready class gains its quantum. Since commit 50305b0 ``sch_class_stage``
gives the quantum to every class of the channel and holds a class that is
not ready to one quantum. Replayed by the text of section 14.7, the class
picks of the 32-channel runs first differ from the RTL's 89 to 219 cycles
after the first credit. Replayed by the RTL's rule, they all agree.
In the lone-channel cycle model the text's rule moved the first windows by
at most 4 grants. The text is behind the RTL and explains neither
observation. After this run section 14.7 was brought to the RTL's rule, and
section 6.5 of the specification and row R13 of the review table were given
the deviation of section 3, which stays open.

6 Not checked
=============

The bench variant with 32 channels that first showed the order was not
kept, and the test here was rebuilt from its description. The runs were RTL
runs of the bench copy alone. No netlist was simulated and
no sign-off check was run. The rule of section 6.5 for buffers of channels
without credit was not built into a copy of the RTL, so its effect on the
32-channel order is inferred. The first observation was reproduced from four
starts (zeros, all ones and seeds 1 to 3) and for N channels from zeros
only. The jitter of the original observation was not recorded, and its
exact figures (0.2% to 6.8%) were not reproduced. The scripts that replayed
the specification's rules are scratch files and were checked only against
these traces.
