.. ==========================================================================
.. specification.rst: design, derivations and floorplan of copperhead_sch
.. ==========================================================================

=============================
Copperhead-SCH specification
=============================

1 Design
========

Copperhead-SCH (``copperhead_sch``) is the egress scheduler of a traffic-manager
buffer chiplet. A switch package carries four such chiplets, and each serves 32
channels of 100 Gb/s. The block holds 512 descriptor queues, reads their
descriptors from CXL-attached memory into on-block head caches, and grants one
burst descriptor per ``clk_core`` cycle. It is one flat level in ASAP7 with nine
SRAM macros placed flat and about 50,000 standard cells.

Notifications of 48 bits from the descriptor writer update queue occupancy.
The fetch unit keeps the head caches filled with 64-byte lines over 128-bit
CXL.mem request and response ports. The pick is a 32-way round robin over the
channels that have egress credit and shaper tokens, then deficit round robin
(DRR) over the four classes of the picked channel, then DRR over the four queues
of the picked class. Its result leaves as a 96-bit grant. Token buckets per
channel and per class shape the grants, and quanta and rates are written through
a 32-bit AHB-Lite slave on ``clk_fab``. A 576-bit bus from the ingress writer
(west) to the buffer (east) passes through the block in exactly two ``clk_core``
register stages.

Everything seen at the ports and registers, with the field layouts, is given in
the Copperhead-SCH interface specification. This document gives the design
behind it. The main figures are listed below.

=========================  ===================================================
Item                       Value
=========================  ===================================================
Peak grant rate            900 M/s, one grant per ``clk_core`` cycle
Needed grant rate          781 M/s, 3.2 Tb/s of 512-byte bursts
Queues                     512 (32 channels, 4 classes, 4 queues per class)
Head cache                 one 64-byte line of eight descriptors per queue
Outstanding CXL reads      ``TRACKER_ENTRIES``, 64 at first, 48 to 128
Pass-through               576 bits, exactly two ``clk_core`` cycles
Setup corner               SS, 0.63 V, 100 C
Hold corners               SS and FF
Standard cells             about 50,000 (section 13)
Macros                     four ``fakeram7_256x256``, five ``fakeregfile_128x64``
=========================  ===================================================

2 Queue numbering
=================

A queue is numbered ``q[8:0] = {channel[4:0], class[1:0], index[1:0]}``. Each
channel has four classes and each class four queues. The index names the
queue within its class, and section 5.2 maps it to a memory bank. For example,
queue 89 is channel 5, class 2, index 1.

A class is named by the pair (channel, class), which is also the 7-bit row
address ``{channel, class}`` of the state banks. There are 128 classes.

3 Units
=======

Each unit is one module or more, with one module per file. SRAMs, clock gates
and synchronizers are reached only through wrappers. The units are listed below.

==============================  ======  ==================================================
Module                          Clock   Contents
==============================  ======  ==================================================
``sch_pass_through``            core    two 576-bit register stages, no reset, no logic
``sch_enqueue``                 core    notification register, wait slots, per-queue flags
``sch_fetch``                   core    refill selection, tracker, beat assembly, row
                                        buffers, head-cache writes
``sch_cxl_port``                mem     request format, response intake, tags outstanding
                                        at a core reset
``sch_async_fifo``              both    Gray-pointer FIFOs for requests (core to mem) and
                                        response beats (mem to core)
``sch_channel_arbiter``         core    32-way round robin, pointer updated in the same cycle
``sch_class_stage``             core    DRR over four classes, class deficits, busy masks
``sch_queue_stage``             core    DRR over four queues from the four state words
``sch_head_cache``              core    four 256x256 banks
``sch_queue_state``             core    four two-port 128x64 banks and their write queues
``sch_shaper``                  core    channel buckets, class balances, refill walk,
                                        class-bucket bank
``sch_credits``                 core    credit counters and picks in flight per channel
``sch_grant_output``            core    grant FIFO and the grant port
``sch_ahb_slave``               fab     AHB-Lite decode
``sch_register_bridge``         both    request and acknowledge crossing
``sch_registers``               core    quanta, rates, ring setup, status
``sch_occ`` (two)               core,   on-block clock controllers
                                mem
``sch_test_clock_switch``       fab     glitch-free switch between ``clk_fab`` and
                                        ``clk_scan``
``sch_reset_sync`` (three)      each    asynchronous assertion, two-stage release,
                                        test bypass
``sch_sram_256x256``,           core    wrappers of the two macros
``sch_regfile_128x64``
``sch_sync``,                   each    wrappers of the synchronizer, the ICG cell and
``sch_clock_gate``,                     the clock switch
``sch_clock_mux``
``sch_core``                    core    the ``clk_core`` scheduler units above
``copperhead_sch``              all     top level
==============================  ======  ==================================================

4 Pick pipeline
===============

4.1 Stages
----------

One pick enters the pipeline per ``clk_core`` cycle. The work of each stage is
given below.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
P0     The channel arbiter picks among channels with credit, channel tokens and a
       ready class, and updates its pointer in the same cycle.
P1     The class stage picks by DRR among the ready classes that are not busy.
       The picked class becomes busy, and the state reads are issued.
P2     The four state words at ``{channel, class}`` are read, one from each state
       bank, and registered beside the queue stage.
P3     The queue stage picks by DRR among the eligible queues. The class deficit
       is updated, and the head-cache row address is formed.
P4     The head-cache row is read and the descriptor is selected.
P5     The grant enters the grant FIFO. Queue state, credits and token debits are
       written, and the class busy flag is cleared.
=====  ==========================================================================

4.2 Recurrence
--------------

A class picked in P0 of cycle t is pickable again, with its deficit and
eligibility updated, in P0 of cycle t+6. A class, and so a queue, can
therefore be granted at most once every six cycles, 150 M/s. Because the
channel arbiter and its pointer update complete in one cycle, a channel with
more than one ready class can be picked in consecutive cycles. Busy masks keep a
second pick of a busy class out of P1.

4.3 Reservations
----------------

Credits, channel tokens and class tokens are reserved when the pick is made,
not when it is written back. Each channel keeps a count of its picks in flight
(P0 to P5). P0 needs credit and channel tokens for one more pick than that
count. To keep the arbiter to one cycle, it reads two registered flags per
channel, "at least one" and "at least two", and uses the second when the
channel was picked in the previous cycle. A pick that P3 finds void (no
eligible queue) returns its reservation at P5. Counters saturate and never
wrap. Class tokens are held in a signed balance per class (section 8.2).

4.4 State word
--------------

Each queue has one 64-bit word in a state bank. The word carries what P3 needs
for the next pick of the queue, and a pick waits for no other read. Each field
has exactly one writing unit, which writes it with a masked write. The fields
are the tail index (written by enqueue), the grant index and the queue deficit
(written by P5), and the low bits of the fetch index (written by P5 when the
refill evaluation issues a read).

The word holds no descriptor length. A queue is eligible while it has a
descriptor in the head cache (a per-queue count in flops) and its deficit
allows a turn. The length of the granted descriptor is read with it at P4 and
charged to the deficit at P5, so a pick never needs the length of a
descriptor in a row that has not been read. This is how the built design
avoids the failing case of review finding R1. Occupancy is the tail index less
the fetch index and is not stored. The layout of the word and of the
per-queue flags, as built, is given in section 14 of the interface
specification.

4.5 Grant FIFO
--------------

The grant FIFO has room for all picks in flight. P0 issues a pick only while
the free entries of the FIFO exceed the picks in flight, and no grant is lost
while ``gnt_ready`` is low.

5 Memories
==========

5.1 Macros
----------

Nine macros hold the large state. They are listed below.

======================  =====  =============  ==================  ====================================
Macro                   Count  Size (um)      Ports               Contents
======================  =====  =============  ==================  ====================================
``fakeram7_256x256``    4      33.25 x 84.0   one read/write      head caches, row ``{channel, class,
                                                                  half}``
``fakeregfile_128x64``  4      8.36 x 33.6    one read, one       queue state, row ``{channel, class}``
                                              masked write
``fakeregfile_128x64``  1      8.36 x 33.6    one read, one       class buckets, rates and bursts, row
                                              masked write        ``{channel, class}``
======================  =====  =============  ==================  ====================================

The macros cover 12,576 um2. The Liberty views of both macros have one
typical corner only, and slack through a macro is an estimate under the 10%
derate that sign-off applies to them. The shipped model of
``fakeregfile_128x64`` has the wrong ports. The project keeps its own
simulation model of that macro and names it in the sign-off configuration.

5.2 Bank mapping
----------------

Queue j of class (c, k) keeps its state word in state bank (j + c + k) mod 4,
at row ``{c, k}``. Row h of its head line (descriptors 4h to 4h+3) lies in
head-cache bank (j + c + k + h) mod 4, at row ``{c, k, h}``. A class's four
queues therefore lie in four different banks in both memories, and the two
rows of one line never share a bank.

As a worked example, the table below maps the four queues of class (5, 2). The
state row is 22, and the head-cache rows are 44 (h = 0) and 45 (h = 1).

=====  =====  ===========  =================  =================
Index  Queue  State bank   Head bank, row 0   Head bank, row 1
=====  =====  ===========  =================  =================
0      88     3            3                  0
1      89     0            0                  1
2      90     1            1                  2
3      91     2            2                  3
=====  =====  ===========  =================  =================

A setup that uses the same queue index in all classes still spreads over the
banks. With index 0 in each class of channel 5, classes 0 to 3 use state banks
1, 2, 3 and 0.

5.3 Port budget per bank
------------------------

Each bank port has one user or a fixed priority, as given below. The load is
per bank and per cycle at one grant per cycle, with one notification per grant.

==================  ==================================================  ==================
Port                Users                                               Load
==================  ==================================================  ==================
state bank, read    P2 alone, for a pick or a probe slot (section 6.4)  at most 1
state bank, write   write queue: P5 first, then enqueue and refill      0.56 spread over
                    writes, coalesced by row                            the banks
head cache          P4 read first, and a refill row write in a cycle    at most 0.625
                    in which P4 does not read that bank
class-bucket read   refill walk alone                                   1
class-bucket write  refill walk alone                                   1
==================  ==================================================  ==================

No maintenance read takes a state-bank read port. Enqueue and refill write only
the fields they own (section 4.4) and do not read first. A write waiting in
a bank's write queue is forwarded to a P2 read of the same row, because the
macro returns the old word when a row is read and written in one edge.

The head-cache figure is the worst case under the mapping. A queue's reads fall
in two banks, one per row. Even when all active queues have row 0 in the same
bank, that bank takes half the reads (0.5 per cycle) and one row write per
line (0.125 per cycle at 900 M/s), 0.625 in all. Without the mapping, a class
whose queues all used one bank needed 10 accesses per 8 grants and capped the
block at 720 M/s.

The state-bank write port takes one write per cycle. When the active queues are
spread over the banks, the load is 0.25 from P5, 0.25 from enqueue and about
0.06 from refill. Tail writes wait in a write queue of ``WRITE_DEPTH`` (2)
entries per bank. A notification for a bank whose write queue is full leaves
the notification register for one of ``WAIT_SLOTS`` (4) wait slots that the
banks share, so the register goes on taking notifications for the other
banks. ``enq_ready`` goes low only while the register holds a notification for
a full bank and no slot can take it.

The slots are sized for half the active queues in one bank. With 16 of 32
active queues in one bank and one notification per grant, that bank's write
port is busy in almost every cycle at about 845 M/s (0.94 from P5 and enqueue,
0.06 from refill). Four slots hold the block at 826 M/s or more in that case,
two slots at about 795 M/s, and two more entries in each write queue, without
slots, at about 810 M/s. A setup that puts all active queues in one bank
exceeds one write per cycle there.

5.4 Hold into the macros
------------------------

Each macro input has 50 ps of hold at all corners, more than a flop's
clock-to-output at FF. The 1,784 macro inputs (266 on each 256x256, 144 on each
128x64) are driven from registers placed in the channel beside the pins. Either
the macro clocks are placed early by a planned amount or delay cells are
inserted, and the cells are counted in the area estimate (section 13).

6 Descriptor fetch
==================

6.1 Indexes
-----------

Queue q's ring lies at ``RING_BASE`` plus q times the ring size, both set by
register, and the interface specification gives the address of each
descriptor. An enqueue notification carries the queue and the ring's new tail
index, so occupancy is the tail index less the fetch index, and an enqueue is
a masked write with no read.

The fetch index has one writer, the refill issue. Refill takes the fetch index
and the tail from a P2 word of the queue, either that of the queue's last pick
or that of a probe slot (section 6.4). Per-queue flags in flops (cache valid,
lines in flight, backlog) select the queues that need a read, and keep that
work pending while the tracker is full. No notification is lost. The last
free place of the issue queue in front of the tracker is kept for the probe
that restarts an empty queue (section 6.4), so that while the tracker is
full, queues picked often cannot hold out a queue that is picked rarely: a
pick needs two free places, and the probe one.

6.2 Two lines in flight
-----------------------

A queue's head cache holds one line. Up to two further lines of the queue may
be in flight. When a queue starts, reads of its first two lines are issued.
After that, line k+2 is read when P3 picks the third descriptor of line k,
which brings its rows back at about the time their head-cache rows drain at
the full rate (section 7.5). A queue whose rows wait long for their
head-cache rows reads later, and the reach of every queue (how far ahead of
the grant index a line is read) is cut while the row buffers fill (section
7.5). Returned lines are installed in line-index
order. A returning row is written when the row it replaces has drained, and
until then it waits in a row buffer.

The tracker holds ``TRACKER_ENTRIES`` reads, each with its queue, line index,
valid count and tag. A response's four beats are assembled into two rows of
256 bits.

6.3 Valid count per line
------------------------

Each tracked line records its valid count, the number of its descriptors that
were below the tail when the read was issued. Only those descriptors are
granted from the line. If the tail later moves inside that line, the line is
read again, and granting resumes at the first descriptor not yet granted. No
descriptor is granted twice or from stale ring contents.

6.4 Probe slot
--------------

Refill may insert a read-only probe slot into the pick pipeline for a queue
whose fetch index and tail it lacks. This is the case for an idle queue that
receives a notification, and for a backlogged queue whose read could not be
issued at its pick because the tracker was full. The probe takes a P0 slot
after a bounded wait, reads the four state words of the queue's class at P2,
and makes no grant. The bound, as built, is given in section 14 of the
interface specification.

6.5 Row buffers and drops
-------------------------

A line that finds no free row buffer is dropped. A drop frees its tracker
entry, the queue's other lines in flight are thrown away as they arrive, and
once the queue tracks no line it is read again from the first descriptor
that it does not hold: at a grant that leaves it at most four cached
descriptors, or, if it has run dry, from its grant index. A backlogged queue
whose line is dropped therefore reads the line again while it still grants
what it holds.

A row buffer held for a channel that has no credit or no channel tokens is
given up when another line needs it, and its line is dropped under the same
rule. A row is held for its channel when it waits for its queue to drain,
since only grants of that channel drain the queue. Queues of blocked
channels therefore cannot hold the tracker or the row buffers against the
other channels. A row that has waited long for its head-cache row is given
up in the same way, so that queues held back by their class buckets cannot
keep every row buffer while a restarted queue loses each line that it reads.

Neither rule gives up the row of a queue that is served at its pace: one
granted since the row arrived, the last time within 256 cycles. A
credit-paced channel has no credit most of the time, and its contenders,
each below the per-queue limit, hold their rows for hundreds of cycles
(section 7.5). Beside busy channels, which keep the buffers nearly full,
either rule would otherwise take their rows while the channel waits for its
next credit, and a backlogged class or queue would run dry and leave the
DRR bound (interface specification, section 10).
A queue granted less often holds at least five descriptors for 256 cycles
or more each when its waiting row is given up, more than reading the line
again takes. A blocked channel's queues are not granted, so their rows are
given up as before.

A row that waits for an older line of its queue, or for the other row of its
own line, waits for the memory and not for its channel, so it is not given up
to another line. The rules as built are given in section 14.8 of the
interface specification (rules 4 and 6). Release 1.0 gives a waiting row up
by its age alone.

6.6 Reads across a reset
------------------------

After ``rst_mem_n`` the core side discards half-assembled lines and reads all
tracked lines again once the reset-done handshake has completed. After
``rst_core_n`` the mem side records the tags of the reads still outstanding at
CXL, drops their responses, and holds back any new request whose tag is still
recorded. Section 10 gives the resets in full.

7 Sustained rate
================

7.1 Fetch latency
-----------------

A line read takes about 400 ns at CXL plus about 20 ``clk_core`` cycles of
crossings and beat assembly, a latency L of 422 ns. The rate that the block
sustains is the least of three limits: the peak of one grant per cycle, the
tracker, and the sum of the per-queue limits of the backlogged queues.

7.2 Per-queue limit
-------------------

With one line in flight, a line k+1 cannot start until a full latency after
line k, so a queue gets at most 8 / 422 ns = 19 M/s, below the 24.4 M/s of a
100 Gb/s channel of 512-byte bursts. With two lines in flight the read of line
k+2 starts at the third pick of line k and is needed 14 picks later, and a
queue reaches 14 / 422 ns = 33.2 M/s. This is the per-queue limit. The six-cycle
recurrence (150 M/s) does not bind.

7.3 Tracker limit
-----------------

Each tracker entry carries 8 descriptors per read. Counted per 400 ns of CXL
latency, the tracker allows ``TRACKER_ENTRIES`` x 8 / 400 ns. Counted over the
whole latency L, for which an entry is held, it allows ``TRACKER_ENTRIES`` x 8
/ 422 ns. Both are given below.

===============  ==========  ==========
Entries          per 400 ns  per 422 ns
===============  ==========  ==========
48               960 M/s     909 M/s
64               1,280 M/s   1,213 M/s
128              2,560 M/s   2,425 M/s
===============  ==========  ==========

The tracker holds on average the rate times L / 8 lines, 41.2 entries at
781 M/s and 47.5 at 900 M/s. The least size of 48 entries is therefore the
least that sustains the peak rate.

7.4 Least backlog
-----------------

To keep two full lines in flight, a backlogged queue must have line k+2 fully
notified at the third pick of line k. It therefore holds at least 22
descriptors that are not yet granted, and needs a ring of at least 32 entries
(``RING_LOG2`` of 5 or more). A queue
with less backlog reads partial lines (section 6.3) and falls below its limit.
The least backlog for each rate follows from the per-queue limit and is given
below.

=========  ====================  ======================  ===============
Rate       Backlogged queues     Descriptors backlogged  Tracker entries
=========  ====================  ======================  ===============
781 M/s    24 (781 / 33.2)       528 (24 x 22)           48
900 M/s    28 (900 / 33.2)       616 (28 x 22)           56
=========  ====================  ======================  ===============

The sustained workload runs 32 backlogged queues, one per channel (class 0,
index 0 of each), with ``RING_LOG2`` of 5 and every length 512. Each queue is
topped up to at least 24 descriptors with one notification per top-up, and the
reads take 400 to 440 ns and return in any order. Each queue then needs
24.4 M/s for 781 M/s in all, within its limit of 33.2 M/s. The workload
reports the measured rate, which must be at least 781 M/s.

The rate of at least 781 M/s holds for replies in any order at every CXL
latency from 20 to 400 ns at which the tracker keeps up (section 7.3), for
notifications of one to eight descriptors, and while no state bank holds more
than half of the active queues (section 5.3).

7.5 Row-buffer occupancy
------------------------

Because line k+2 is read at the third pick of line k, a queue that runs at a
rate r below its limit receives lines before their rows can be written. Row 0
of a line waits 10 / r less L and row 1 waits 14 / r less L, when positive.
The average number of rows waiting per queue is therefore
((10 - rL) + (14 - rL)) / 8, counting only positive terms. The table gives it
for 32 backlogged queues.

==========================  ======  ======================  ===================
Block rate                  rL      Rows waiting per queue  Rows for 32 queues
==========================  ======  ======================  ===================
781 M/s (24.4 M/s a queue)  10.3    0.46                    about 15
900 M/s (28.1 M/s a queue)  11.9    0.26                    about 8
1,062 M/s (33.2 M/s)        14.0    0                       0
==========================  ======  ======================  ===================

With fewer row buffers than this, lines are dropped and read again under the
rule of section 6.5. A read at the first pick of line k would raise the
figure at 900 M/s to about 17 rows, and each drop that follows leaves its
queue without cached descriptors for up to about two latencies. The number
of row buffers, as built, is given in section 14 of the interface
specification, and the sustained workload shows its effect on the rate.

Reads shorter than 400 ns bring rows back earlier still, and at 20 to 100 ns
the rows of 32 queues read at the third pick would need far more than
sixteen buffers. The block therefore cuts the reach of every queue while the
mean buffer use stays high. The cut stops at a floor set by the last
measured read. The floor covers its latency with two picks to spare for a
queue at the fair share of 900 M/s (one pick in about 32 cycles), or with one
to spare for the picks that the class of that read got meanwhile, whichever
is more. The class is counted because its queues take turns at its pace, and
a read of the queue waiting its turn sees no pick. The measured latency
leaves out about 20 cycles before the request and after the first beat, so a
class picked four times or more adds half its count. A lone channel's class
is picked about every 6 cycles, 7 or 8 times in a 40 ns read, and its line
is installed about 65 cycles after the pick that reads it, which floors of
12 and 14 cover. Reads of 400 ns are therefore never cut, and a few classes
that are picked often keep the reach they need.

A queue served well below its fair share, for example a class of a channel
short of credit, holds its rows for longer, and may read its lines later as
long as each still comes back before the grants reach it. A line read four
picks later has four picks less to spare. The first row that a line needs
waits for its head-cache row about as long as the line would have to spare
if it were read four picks later, and the other row waits four picks more.
Only the first row therefore marks anything. When it waits 192 cycles, its
queue is marked slow, which happens below about 13.5 M/s at L = 422 ns, and
the queue reads line k+2 at the seventh pick of line k, four picks later.
When the first row of a line read at that reach waits 192 cycles again,
below about 7.5 M/s, the class is marked slower. Its slow queues still read
line k+2 at the seventh pick of line k. Line k+1 read at the third pick of
line k, five picks ahead, came too late for a class picked in bursts at its
channel's pace of 14 to 20 M/s, and for a fast queue of a class whose queues
granted rarely set the mark, and such a queue ran dry at the end of each
line. The slower mark therefore only tells which lines may hold their class:
a line read while its class is marked slower holds none and marks nothing.

A wait spans the picks of one stretch of time, while a class that takes
turns with other classes is picked in bursts at its channel's pace, and a
queue within its class likewise. A first row that finds one to four
descriptors cached when it is first checked would have come too late if
read four picks later. While the reach is not cut, such a row holds its
class at the reach the line was read at, and the marks that would shorten
it no longer apply until a queue of the class restarts, from idle or after
a drop (section 6.5). Lines read by a restart hold no class. A queue that
runs dry with a line in flight steps back one mark.

8 Shaper and credits
====================

8.1 Channel buckets
-------------------

Each channel has a token bucket in flops. Every 128 ``clk_core`` cycles it
gains ``CHANNEL_RATE`` bytes, up to ``CHANNEL_BURST``, and each grant debits its
length. A bucket may go negative. A rate of zero leaves the channel unshaped.
Channel tokens are reserved at P0 against the picks in flight (section 4.3).

8.2 Class buckets and balances
------------------------------

The class buckets, rates and bursts are held in the class-bucket bank. Its two
ports belong to the refill walk alone, which visits one class per cycle and so
every class once per 128 cycles. Each class also keeps a signed token balance
in flops, which carries its tokens between visits.

The balance is debited by the length of each pick of the class once P3 has
picked the queue, before the class's busy flag clears at P5. A class is ready
only while its balance is positive or its rate is zero. At each visit the walk
writes the balance back into the bucket, debt included, adds ``CLASS_RATE``,
limits the result to ``CLASS_BURST``, and loads it into the balance.

Debt is never forgotten, so a class cannot run faster than its rate for longer
than its burst. A class limited to 1 Gb/s earns one 512-byte burst in 4.1 us,
about 29 walks. Without the balance, a class found ready at one visit could be
picked every six cycles until the next visit, up to 21 bursts, and a bucket that
saturated at zero would forget 20 of them, about 21 Gb/s in all.

Register accesses to a class rate go through the shaper, which serves them at
the walk's visit to that class. Their greatest wait is given in the interface
specification, section 9.

8.3 Credits
-----------

Each channel has a credit counter of 12 bits, which saturates at 4095 and is
zero after ``rst_core_n``. A credit return adds ``crd_count``, and each grant
of the channel takes one credit. P0 picks a channel only when its credit
exceeds its picks in flight, so the grants of a channel never exceed the
credits returned to it, at every cycle. A return and a pick of one channel in
the same cycle both take effect, and the pick uses the count before the
return.

9 Clocks, OCC and modes
=======================

9.1 Clocks
----------

The four clocks are asynchronous to each other. They are listed below.

=============  =========  ============================  =========================
Clock          Period     Source                        Path into the block
=============  =========  ============================  =========================
``clk_core``   1.111 ns   chip PLL                      ``sch_occ``
``clk_mem``    1.000 ns   CXL controller clock          ``sch_occ``
``clk_fab``    2.500 ns   fabric clock                  ``sch_test_clock_switch``
``clk_scan``   10.000 ns  tester, shift and slow        all three switches
                          capture only
=============  =========  ============================  =========================

Each crossing between the clocks passes a two-stage synchronizer or an
asynchronous FIFO with Gray pointers. Each crossing wire, and each path from an
asynchronous input to its synchronizer, is held to 1.0 ns.

Outside resets, each clock may run at its stated period or any longer one, at
any ratio to the others. Setup is signed off at the stated periods. Rates
counted in ``clk_core`` cycles, such as the shaper rates per 128 cycles, scale
with its period, and the grant rate of section 7 and the tester waits of
section 9.4 hold at the stated periods only.

9.2 Modes
---------

The three modes are given below.

=========  =========  =======  ====================================  ==================
Mode       test_mode  scan_en  Core and mem flops                    Fab flops
=========  =========  =======  ====================================  ==================
func       0          0        own clock through the OCC             ``clk_fab``
shift      1          1        ``clk_scan`` through the OCC switch   ``clk_scan``
capture    1          0        two full-rate pulses per trigger      one ``clk_scan``
                                                                     pulse (slow)
=========  =========  =======  ====================================  ==================

Capture mode times the same clock trees through the same switch input as func,
and the ``clk_core`` and ``clk_mem`` paths are timed at full rate in both.

9.3 OCC
-------

An OCC is a clock gate (ICG) on the source clock followed by a glitch-free
switch to ``clk_scan``. The switch select comes from an OCC flop that changes
only after the ICG has been shut for a full source cycle. The tester keeps
``clk_scan`` low around every edge of ``scan_en``, so the switch changes only
while both of its inputs are low, and no runt pulse can pass. The test clock
switch on ``clk_fab`` works in the same way.

The capture trigger is the falling edge of ``scan_en``, synchronized on the
source clock by two stages. Four source cycles after the synchronized trigger,
the ICG opens for exactly two source cycles. It then stays shut until
``scan_en`` has risen and fallen again. The OCC's own control flops run on the
raw source clock and are not in the scan chains. All other flops are on
``clk_scan`` in shift.

9.4 Tester sequence
-------------------

The tester sequence is part of the specification. A two-stage synchronizer
passes an edge within three cycles of its clock. A switch has settled five
source cycles after ``scan_en`` rises (three to synchronize, one to shut the
gate, one shut cycle). For ``clk_fab``, the slowest source, that is 12.5 ns. A
capture ends at most nine source cycles after ``scan_en`` falls (three, then
four, then two pulses), 10.0 ns for ``clk_core``. The steps are given below.

====  ============================================  ==============================
Step  Action                                        Wait before the next step
====  ============================================  ==============================
1     With ``clk_scan`` low, raise ``test_mode``    12.5 ns
      and ``scan_en`` together.
2     Shift: pulse ``clk_scan`` once per bit,       ``clk_scan`` low
      with ``rst_core_n``, ``rst_mem_n`` and
      ``rst_fab_n`` held high.
3     With ``clk_scan`` low, lower ``scan_en``.     10.0 ns
      Each OCC gives its two pulses.
4     Pulse ``clk_scan`` once for the ``clk_fab``   ``clk_scan`` low
      flops.
5     With ``clk_scan`` low, raise ``scan_en``.     12.5 ns, then shift (step 2)
6     To leave, with ``scan_en`` high and           12.5 ns, then assert all
      ``clk_scan`` low, lower ``test_mode`` and     reset (section 10)
      ``scan_en`` together.
====  ============================================  ==============================

In test mode the reset synchronizers are bypassed. The reset pins then reach
the logic directly, and the tester controls them in capture.

9.5 Scan
--------

Scan uses 16 chains, each within one clock domain, stitched by location after
the first global placement. Flops are swapped to scan flops after the
floorplan. No chain ends on a synchronizer's first stage. Clock gates are ICG
cells behind the clock-gate wrapper, with their test enable on ``scan_en``.
The split of the chains between the domains and their lengths come from the
scan step.

10 Resets
=========

10.1 Each reset alone
---------------------

Each domain has its own active-low reset, asserted asynchronously and released
through a two-stage synchronizer. Inside the domain it is a synchronous reset,
because ASAP7 scan flops have no asynchronous reset. Each valid and ready at
the ports is also gated by the raw reset, so no transfer is accepted between
the assertion and the first clock edge. A reset of one domain clears both sides
of every crossing it takes part in. What each reset clears is given below.

==============  ==========================================  ======================================
Reset           Clears in its own domain                    Clears in the far domains
==============  ==========================================  ======================================
``rst_core_n``  pick pipeline, credits, balances, grant     mem halves of both FIFOs, with the
                FIFO, tracker, row buffers, flags and       tags outstanding at CXL recorded, and
                registers, then the state banks by a walk   the fab half of the register bridge
``rst_mem_n``   CXL port, mem halves of both FIFOs          core halves of both FIFOs and the
                                                            half-assembled lines
``rst_fab_n``   AHB slave, fab half of the register         core half of the register bridge
                bridge
==============  ==========================================  ======================================

SRAM contents are not reset. After ``rst_core_n`` the block walks the 128 rows
of each state bank and clears them, and ``enq_ready`` stays low until the walk
ends, at most 160 ``clk_core`` cycles after release. The outcome of each reset
at the ports is given in the interface specification.

10.2 Crossings and the reset-done handshake
-------------------------------------------

A reset of one domain empties both halves of each crossing that it takes part
in, and neither half restarts before the other is empty. Two forms are used.

Each asynchronous FIFO carries a reset request each way. A half that is reset
raises its request and holds it after release until it sees, through a
two-stage synchronizer, that the other half has cleared. Each half holds itself
empty, with valid and ready low, while its own request or the other half's
request is seen. This is the reset-done handshake. Each side treats the link
as down while either FIFO is held. On the core side (``mem_link_up`` low) the
fetch unit then discards half-assembled lines, and on the mem side the CXL port
records the tags still outstanding when the core side went down.

The register bridge's fab half samples the core's synchronized reset through a
two-stage synchronizer, and while it sees the reset it ends a pending access
with the ERROR response. After a core reset, the core half serves a request
only once it has seen the request low, so an access that the fab half has
refused never takes effect. A reset of the fab half drops its request, and the
core half then drops its acknowledge. If the request falls while the core half
is still serving it, that access finishes without an acknowledge, so the next
request is answered with its own data.

10.3 Minimum lengths
--------------------

The minimum is derived for the slowest crossing that the design admits. There
the far half, in domain B, learns of a reset of domain A by sampling A's
synchronized reset through two stages, and returns its state to A through two
more. A must see that returned level fall before its logic leaves reset, or it
could restart against a far half that has not been cleared. The derivation
uses these figures:

* A level passes a two-stage synchronizer within three edges of its clock,
  because the first sampling edge may resolve to the old value.
* Each crossing wire has at most d = 1.0 ns.
* T_A is the period of the reset's own domain, and T_B that of the slowest
  far domain.

When A's pin is asserted, A's synchronized reset falls at once. B's
synchronizer output falls within d + 3 T_B. B's half is cleared, and its
returned level falls, at the next B edge, by d + 4 T_B. A's synchronizer of
that level falls within 2d + 4 T_B + 3 T_A. A's logic leaves reset no earlier
than two A edges after the pin rises, at L + 2 T_A for a reset of length L.
The minimum is therefore::

    L >= 4 T_B + T_A + 2d

Inside each domain, the release synchronizer holds the synchronous reset for
at least two edges after the pin rises, whatever the length, which covers the
one edge that a synchronous clear needs. A data register without reset is
guarded by a valid bit that is cleared, and no pipeline needs more.

The crossings as built need less than the minimum. A FIFO request outlives the
reset, so it needs only those two edges. The bridge's fab half must see the
core's synchronized reset low for one ``clk_fab`` period, and that reset stays
low for at least L + T_A, so ``rst_core_n`` needs about 2.5 - 1.111 = 1.4 ns
there. The minimum therefore holds with margin for the crossings as built, and
also for any crossing of the slowest form.

The minimum lengths are given below. For each clock that a reset clears, the
last column gives the least whole number of its cycles that covers the
minimum.

==============  ==========  ========  ========================  ==========  ==============================
Reset           T_A         Far       L                         Minimum     Cycles
==============  ==========  ========  ========================  ==========  ==============================
``rst_core_n``  1.111 ns    clk_fab   10 + 1.111 + 2 = 13.11    13.2 ns     12 clk_core, 14 clk_mem,
                            clk_mem                                         6 clk_fab
``rst_mem_n``   1.000 ns    clk_core  4.444 + 1 + 2 = 7.44      7.5 ns      8 clk_mem, 7 clk_core
``rst_fab_n``   2.500 ns    clk_core  4.444 + 2.5 + 2 = 8.94    9.0 ns      4 clk_fab, 9 clk_core
==============  ==========  ========  ========================  ==========  ==============================

For ``rst_core_n`` the mem side alone would need 4 + 1.111 + 2 = 7.11 ns, so
``clk_fab`` sets the figure. Each clock that a reset clears must run at its
stated period throughout the reset and its handshake. Resets may overlap in any
order, and each still needs its own minimum, because a far half that is itself
in reset holds its returned level low. A chip reset generator may hold the
resets longer.

10.4 After release
------------------

After ``rst_core_n``, all queues are empty with tail and fetch index 0, and
all registers hold their reset values, so ``CONTROL.enable`` must be written
again. The grant sequence restarts at 0. AHB accesses to core registers get the
ERROR response until the release has reached the slave. After ``rst_mem_n``,
the request sequence restarts at 0 and the tracked lines are read again. After
``rst_fab_n``, the slave is idle. One flop samples the pin and holds the AHB
outputs idle until the first ``clk_fab`` edge after the release, so they change
only at clock edges, and the slave serves every transfer sampled from that edge
on. The crossings come up by themselves through the handshake, and the ports
show it through their valid and ready signals.

11 Floorplan
============

11.1 Outline
------------

The outline is a rectangle 1.6 times as wide as it is tall, sized at RTL
freeze to 52% utilization, counting standard cells, taps and macros over the
core area of the placed design. At 50,000 cells the core is about 255 x 160 um,
40,800 um2. The macros take 12,576 um2 of it (30.8%), which leaves 21.2% of the
core, about 8,640 um2 or 0.17 um2 per cell, for cells and taps. The first
placement replaces that figure, and the outline is fixed from the placed
utilization at RTL freeze. Signals use M1 to M7.

11.2 Bands
----------

The core is divided into three bands from north to south, following the data
flow from the north ports through the head caches to the CXL ports in the
south. The bands are given below.

======  =======  ===================================================================
Band    Height   Contents
======  =======  ===================================================================
North   40 um    channel arbiter, class and queue stages, shaper, credits and grant
                 output, with the four state banks around the queue stage and the
                 class-bucket bank beside the shaper
Middle  84 um    the four head-cache banks in a row as two mirrored pairs, each
                 pair's pins facing a shared channel of about 20 um that holds its
                 read and write logic, and pass-through stage 1 at the west edge and
                 stage 2 at the east edge
South   36 um    CXL port and mem side in the south-west, asynchronous FIFOs, fetch
                 and beat assembly in the center, AHB slave and bridge in the
                 south-east, OCCs and the clock and test ports in the center
======  =======  ===================================================================

11.3 Macros and channels
------------------------

Macros keep orientations N and FN only. The 256x256 banks have their pins on one
vertical edge. Each pair is placed FN then N, with both pin edges facing the
shared channel. The two pairs take 173 um of the 255 um width (four banks of
33.25 um and two channels of 20 um), which leaves about 82 um for the
pass-through stages at the west and east edges and the space between the pairs.

A channel beside a macro is at least 15 um wide or is not left at all, because
shorter rows get no taps. The north band is only 6.4 um taller than the 33.6 um
state banks. For that reason each state bank abuts a band edge or keeps a
channel of at least 15 um.

11.4 Pins
---------

Each port belongs to one interface, which fixes its edge. The pins per edge
are given below.

======  =====================================================  =====
Edge    Interfaces                                             Pins
======  =====================================================  =====
West    pass-through in (``pt_in``)                            576
East    pass-through out (``pt_out``)                          576
North   enqueue (50), grant (98), credits (15)                 163
South   CXL request (130), CXL response (137), AHB-Lite (86),  394
        test (34), clocks (4), resets (3)
======  =====================================================  =====

The pins are placed by the floorplan script from the interface of each port.
Their layers and positions are given in the LEF view.

11.5 Pass-through routing
-------------------------

The pass-through bus crosses the middle band from west to east over the
head-cache banks, whose obstructions stop at M4. It runs on M6, the only
horizontal signal layer above M4, with M5 and M7 for the vertical runs to the
stage flops. The 84 um band holds 1,312 M6 tracks at the 64 nm pitch, so the
576 bits take 44% of them, less the tracks that the M6 power stripes use. That
track budget is reserved for the bus, since the 512-bit line writes and the
state reads that converge on the queue stage compete for the same floor.

11.6 Power grid
---------------

The grid has M1 and M2 rails in the cell rows, M5 and M6 stripes, which pass
over the macros and reach their M4 supply pins, and straps on M7 and above.
The supply pins lie where the chip grid lands. Static IR drop is judged from
those feed points, not from every strap, and is at most 3% per rail. For the
analysis each 256x256 bank draws 5 mW and each 128x64 bank 2 mW, 30 mW for the
nine macros. The cell power comes from the sustained workload's activity on
the final netlist.

11.7 Clock trees
----------------

The ``clk_core`` and ``clk_mem`` trees start at their OCCs in the south center,
and the ``clk_fab`` tree starts at its test clock switch. ``clk_core`` reaches
all three bands. ``clk_mem`` reaches the mem side in the south-west and the mem
halves of the FIFOs, and ``clk_fab`` the AHB slave and bridge in the
south-east.
``clk_scan`` reaches all three switches. In all modes, the skew is at most
80 ps per domain and the insertion delay at most 420 ps from the clock port
through the OCC or switch to each flop. The macro clock pins are on the
register tree, either early by a planned amount or balanced with hold cells at
the macro inputs (section 5.4).

12 Timing budgets
=================

12.1 Targets
------------

The block is timed at SS (0.63 V, 100 C) for setup and at SS and FF for hold,
in all modes, with extracted parasitics and 5% OCV. The targets are given
below.

===============================  ==============================================
Target                           Limit
===============================  ==============================================
setup uncertainty                3% of each period
hold uncertainty                 8 ps
clock skew                       at most 80 ps per domain
insertion delay                  at most 420 ps, port through OCC to flop
SLVT cells                       at most 35% of cells
static IR drop                   at most 3% per rail
OCC                              exactly two full-rate pulses per capture
                                 trigger, no runt pulse entering or leaving
                                 shift, in gate-level simulation
===============================  ==============================================

12.2 Internal stages
--------------------

A ``clk_core`` stage has 1,111 ps. Less 33 ps of setup uncertainty, up to 80 ps
of skew, clock OCV and the 5% data derate, about 925 ps remain, and after a
scan flop's clock-to-output and setup about 800 ps remain for logic and wire.
The figures for each kind of stage are given below. They are estimates until
placed timing replaces them.

===================================  ========================================
Kind of stage                        Logic and wire, about
===================================  ========================================
flop to flop (``clk_core``)          800 ps
macro read to flop                   670 ps, after a 218 ps read (240 ps
                                     under the 10% derate)
flop to macro input                  750 ps, after 50 ps of macro setup
macro read to macro input            620 ps
flop to flop (``clk_mem``)           700 ps
flop to flop (``clk_fab``)           2,000 ps
===================================  ========================================

The channel arbiter with its pointer update, the class-stage DRR and the
queue-stage DRR are each one flop-to-flop stage. The state-bank read at P2 and
the head-cache read at P4 are macro-to-flop stages, which is why P2 only
registers the words beside the queue stage and P3 makes the pick. Pass-through
stage 1 to stage 2 is a flop-to-flop stage across most of the 255 um width.

12.3 Port stages
----------------

Port budgets are taken against the mean clock arrival. For a port path, what is
left for logic, wire and the port flop is the period less the external delay
and the setup uncertainty, as given below. The flop's clock-to-output or setup
comes out of that figure.

=======================  ========  ========  ============  ============
Ports                    Clock     In / out  Left in       Left out
=======================  ========  ========  ============  ============
``pt_in``, ``pt_out``    core      555 ps    523 ps        523 ps
``enq_*``                core      500 ps    578 ps        578 ps
``gnt_*``, ``crd_*``     core      444 ps    634 ps        634 ps
``cxl_*``                mem       500 /     470 ps        520 ps
                                   450 ps
``ahb_*``                fab       1,000 ps  1,425 ps      1,425 ps
test ports               scan      30%       6,700 ps      6,700 ps
=======================  ========  ========  ============  ============

The pass-through stages hold no logic. Their port paths carry only the wire
between the pin and the stage flop.

12.4 Crossings and hold
-----------------------

Crossings between clocks are held to 1.0 ns by a maximum delay, not timed as
synchronous paths. Hold is met at SS and FF with 8 ps of uncertainty, and the
macro inputs need 50 ps of hold (section 5.4).

13 Area estimate
================

Each figure below is an estimate made before synthesis, at ``TRACKER_ENTRIES``
of 64. The first synthesis replaces it.

===============================================  ========
Unit                                             Cells
===============================================  ========
pass-through                                     1,500
enqueue and per-queue flags                      5,000
fetch, tracker, row buffers, FIFOs, CXL port     15,000
channel arbiter, credits                         4,000
class stage (128 deficits)                       6,000
queue stage and P2 registers                     2,500
shaper, channel buckets and class balances       6,500
head-cache logic, grant output                   5,000
AHB slave, bridge, registers                     4,500
OCCs, switches, resets                           500
total                                            50,500
===============================================  ========

The class balances of section 8.2 take the place of the per-class debit
counters that the shaper figure already held. Hold cells at the macro inputs,
up to one or two for each of the 1,784 inputs, and the clock tree come on top
of the total, unless the macro clocks are placed early.

``TRACKER_ENTRIES`` is the sizing parameter. An entry holds its queue (9 bits),
line index, valid count and state, about 30 flops, and the mem side keeps one
recorded-tag bit per entry. With its share of the tag lookup, an entry costs
about 100 cells, so the total is about 44,100 + 100 x ``TRACKER_ENTRIES``
cells. That gives about 48,900 cells at 48 entries, 50,500 at 64 and 56,900 at
128. The first synthesis gives the real cost per entry, and the parameter is
then set within 48 to 128 to come nearest 50,000 cells. Row buffers beyond a few
rows (section 7.5) cost about 256 flops each and are counted when their number
is fixed.

14 RTL freeze
=============

The RTL is frozen at commit c05afa4. From there on an RTL change needs a reason
from a sign-off report, a review or a failing test, and the run record that
gives it. The changes since the freeze are these.

==========================  ==============================================  ==================
Change                      Reason                                          Run record
==========================  ==============================================  ==================
Last issue place kept for   Gate-level run test=shaping from the random     Run 12 of the run
the probe of an empty       start of seed 3 granted its shaped class        records
queue (section 6.1)         11,008 bytes against the model's least 11,136
                            (whole sign-off, run 11)
A waiting row given up      RTL bench test=shaping from the random start    Run 14 of the run
after 8 ticks, not 15       of seed 1: class 37, backlogged and with        records
(section 6.5)               tokens, passed no byte in the 4,096-cycle
                            window of every class bucket (and from
                            seed 2 on c05afa4)
Release 1.1: a waiting row  Run 20 found the rule of section 6.5 not        Runs 22, 23 and 25
of a stalled channel given  built: with 32 channels filled before the       of the run records
up to a row that finds no   first credit, 27 to 33 of 128 classes were
free buffer (section 6.5)   ready at it. Run 25 picks the row a cycle
                            early, off the drop path
Release 1.2: the core half  A fab reset during a class-rate access let its  Fab reset tests of
of the register bridge      late acknowledge complete the next access       the run records
raises no acknowledge for   (ID read 0x0000010e, a write lost)
an abandoned access
(section 10.2)
Release 1.2: the AHB port   A transfer sampled in the slave's reset got a   Fab reset tests of
opens at the first          one-cycle ERROR and then OKAY, and the port     the run records
``clk_fab`` edge after      outputs changed between edges
``rst_fab_n`` and serves
every later transfer
(section 10.4)
Release 1.2: the reach is   Reads of 20 to 60 ns in any order overflowed    Throughput tests
cut while row buffers fill  the row buffers (640 to 670 M/s at 20 ns)       of the run records
(section 7.5)
Release 1.2: slow queues    A class served at 16 to 20 M/s ran dry at its   Throughput tests
read two lines ahead, and   line ends, and the other class took about       of the run records
one only when slower still  three times its share
(section 6.2)
Release 1.2: notifications  With one descriptor per notification and half   Throughput tests
for a full state bank wait  the active queues in one bank, enq_ready held   of the run records
in four shared slots        the rate at 728 to 759 M/s
(section 5.3)
Release 1.2: a queue is     A class served at 13 to 16 M/s on a credit-     Slow reach of the
marked slow by the first    paced channel still ran dry at its line ends    run records
row of a line alone, and a  (794 grants against 50 where the quanta give
class whose rows come with  32 to 1)
little to spare is held at
its reach (section 7.5)
After release 1.2: a row    Classes, and queues of one class, of a          Contenders of a
whose queue is granted at   credit-paced channel beside busy channels left  credit-paced
its pace is given up by     the DRR bound: slow_rates from start 14 (a      channel beside busy
neither rule, and a queue   listed miss of 1.2), and four classes beside    channels, in the
with a dropped line         24 busy channels and four queues of one class   run records
restarts at a grant that    beside 18 from random starts 1, 3 and 4
leaves it four cached
descriptors (section 6.5)
==========================  ==============================================  ==================

Release 1.1 was made as a functional ECO of release 1.0's layout and was
not released. Release 1.2 holds its rule and the six changes marked
release 1.2 in the RTL itself, and is laid out again from synthesis in the
same outline, with every pin in release 1.0's place. The change after
release 1.2 (commit 5d0515f) is laid out again from synthesis in the same
way.

The outline was fixed at freeze. A first placement of the frozen logic in the
outline sized from the synthesized area (326.16 x 203.04 um core) held 35,430
um2 of cells, taps and macros, 53.5%, and the fixed core was sized from it.
Synthesis has since been kept from the full adder ``FAx1`` (its vias break a
spacing rule), which takes more area. The placement of the whole sign-off run
on the frozen RTL (run 11 of the run records) held 35,585 um2, and the core is
sized from that figure at exactly 52% and 1.6:1, then put on the grid: 766
macro steps of 0.432 um across and 766 rows of 0.27 um up. The table gives
the figures.

===============================================  ==========================
Item                                             Value
===============================================  ==========================
Standard cells placed, without fill and taps     22,761 um2
Taps                                             248 um2
Macros                                           12,576 um2
Core for exactly 52% at 1.6:1                    330.90 x 206.81 um
Die for exactly 52%, with 2.16 um margins        335.22 x 211.13 um
Core as built, on the site and row grid          330.912 x 206.82 um
Die as built                                     335.232 x 211.14 um
Die area as built                                70,780 um2
===============================================  ==========================
