.. ==========================================================================
.. state_words.rst: scheduler state words, flags and pick pipeline
.. ==========================================================================

==========================================
Scheduler state words and pick pipeline
==========================================

1 Queue-state word
==================

Every queue keeps one 64-bit word in a queue-state bank (a 128x64 register
file). Queue j of class (c, k) lies in bank (j + c + k) mod 4 at row {c, k},
so the four queues of a class always sit in four different banks and P2 reads
them in one cycle. Each field has exactly one writing unit, and every write is
masked to the fields of that unit. The fields are listed below.

==========  ==============  ===========  ==========================================
Bits        Field           Writer       Function
==========  ==============  ===========  ==========================================
[15:0]      tail            enqueue      one past the newest notified descriptor
[31:16]     grant           P5           ring index of the next descriptor to grant
[46:32]     fetch[14:0]     P5 (refill)  first descriptor index not yet read
[63:47]     deficit         P5           signed queue DRR deficit, bytes
==========  ==============  ===========  ==========================================

The fetch index never runs more than 20 descriptors ahead of the grant index,
so only its low 15 bits are stored. The full index is grant +
((fetch - grant[14:0]) mod 2^15). The deficit lies in -65534 to 65535.

A bank takes one write per cycle. The P5 write of the pick in flight goes
first, and tail writes wait in a queue of two entries per bank, where a tail
for the row of the youngest entry replaces its value. A tail still in that
queue, or written by the same edge as the read, is forwarded into the P2
word. After ``rst_core_n`` the banks are written with zeros for 128 cycles,
and ``enq_ready`` stays low until this walk ends.

2 Class-bucket word
===================

The class-bucket bank holds one word per class at row {c, k}. Its read port
belongs to the refill walk alone. The word is given below.

==========  ==============  ==========================================
Bits        Field           Function
==========  ==============  ==========================================
[15:0]      rate            bytes per 128 cycles; 0 means unshaped
[35:16]     bucket          tokens beyond the balance held in flops
[63:36]     reserved        written as zero
==========  ==============  ==========================================

The walk visits one class per cycle, so every class is refilled once per 128
cycles. A visit reads the word, then reads the class balance in flops, and
in the third cycle writes the new balance and bucket. The sum of the
balance (less any debit of the last two cycles), the bucket and the rate is
capped at ``CLASS_BURST``. The balance takes up to 65535 of the sum and the
bucket the rest, so debt stays in the balance until tokens cover it. A class with rate 0 is marked unshaped and its
balance and bucket are zero. A ``class_rate`` request is served when the walk
reaches its index: a read returns the stored rate, and a write stores the new
rate with the bucket in the same masked write. The acknowledge follows within
130 cycles.

3 Head-cache rows
=================

A queue owns eight descriptor slots in two 256-bit rows. Row h holds the
descriptors whose index bit 2 equals h, and descriptor slot s = index[1:0]
lies in bits [64s+63:64s]. Row h of queue j in class (c, k) lies in
head-cache bank (j + c + k + h) mod 4 at address {c, k, h}. The grant read
at P3 has the bank port first. A row write waits in a one-row staging
register for a cycle in which P3 does not read that bank.

4 Per-queue flags
=================

Each queue keeps the flags below in flops. They are read by the pick
pipeline, the refill evaluation and the install engine.

===========  ====  ===============================  ==================================
Flag         Bits  Set or changed by                Function
===========  ====  ===============================  ==================================
count        4     row install (+n), grant (-1)     descriptors cached from the grant
                                                    index on, 0 to 8
available    1     with count                       count is not zero
lines        2     evaluation (+1, +2), entry free  line reads tracked, 0 to 2
pending      1     notification, drop; evaluation   descriptors may lie beyond the
                                                    fetch index
dropped      1     drop; cleared by restart         read nothing until the queue is
                                                    idle
slow         1     row waited 128 cycles; cleared   read one line ahead, not two
                   when the queue starves
===========  ====  ===============================  ==================================

A queue is idle when count and lines are both zero. Notifications and drops
win over an evaluation that clears pending in the same cycle, and a
notification for the class row between the P2 read and P5 keeps pending set.

5 Class and channel flops
=========================

The class stage, credits and shaper keep the state below in flops.

=================  ======  =========  ============================================
State              Bits    Count      Function
=================  ======  =========  ============================================
class deficit      17      128        signed class DRR deficit
positive           1       128        deficit above zero
positive turn      1       128        deficit plus class quantum above zero
busy               1       128        class picked and not yet written back
class pointer      2       32         next class in the round
queue pointer      2       128        queue whose DRR turn is running
class balance      18      128        signed class tokens, one maximum length
credit             12      32         egress credits held, saturating at 4095
picks in flight    3       32         channel picks between P0 and P5
credit flags       2       32         credit above picks in flight, plus one
channel balance    22      32         signed channel tokens
token flags        2       32         balance above 65536 per pick in flight,
                                      plus one
=================  ======  =========  ============================================

The flags are registered from the counts without the pick of the same cycle,
and P0 asks for the "plus one" flag from the channel it picked one cycle
earlier. A pick in flight reserves one credit and 65536 bytes of channel
tokens. A class can be picked again only after its busy bit clears, and its
balance is debited by then.

6 Tracker entry and row buffer
==============================

The tracker has ``TRACKER_ENTRIES`` entries, and the entry number is the
request tag. An entry holds one line read, as given below.

=============  ====  =================================================
Field          Bits  Function
=============  ====  =================================================
valid          1     entry in use
queue          9     queue of the line
line           13    ring index [15:3] of the line
first          3     first slot not read before (nonzero on a re-read)
last           4     one past the last valid slot, from the tail at issue
need           2     rows holding slots first to last-1
got            2     rows received into a row buffer
done           2     rows written to the head cache or thrown away
older          1     an older line of the same queue is still tracked
request        1     read waits to be sent
sent           1     read taken by the request port
beats          1     all four beats received
discard        1     line dropped: its rows are thrown away
=============  ====  =================================================

Sixteen row buffers each hold 256 bits of data with the tag, the row, the
queue, the number of new descriptors and an age in units of 64 cycles. A
response beat is registered on arrival, its tracker entry is read in the
next cycle, and the row buffer is chosen and written in the cycle after.
Entries are freed one at a time, one cycle after they are chosen.

7 Pick pipeline
===============

One slot enters P0 per cycle. The stages are listed below.

=====  ===================================================================
Stage  Work
=====  ===================================================================
P0     channel round robin among channels with credit, tokens and a
       servable class, or a probe slot; pointer updated; reservation
P1     class pick; busy set; queue-state read issued at {c, k}
P2     four words read, tails forwarded, words rotated to queue order,
       deficit plus quantum, sign flags and the queues' fetch flags
       registered
P3     queue pick; head-cache read issued at {c, k, grant[2]}
P4     descriptor selected; refill evaluation
P5     grant pushed; state words, class deficit, balances, credits, backlog
       and count written; busy cleared; refill committed
=====  ===================================================================

A class picked for the slot that entered P0 in cycle t can be picked again
for the slot that enters P0 in cycle t+6. In the class stage a class is served in the current round while its deficit is
positive. A new round, in which every ready class gains its quantum, starts
only when no ready class of the channel has a positive deficit and none is
in flight. In the queue stage the queue whose turn is running goes on while
its deficit is positive. Each later queue in turn gains its quantum and is
served if that makes the deficit positive. A class alone in its channel, or
a queue alone in its class, is served even when its quantum leaves the
deficit at or below zero, and its deficit is cleared at P5, since a share
needs two backlogged contenders. Otherwise a slot whose class or queue pick
finds nothing is void, and P5 returns its reservations. A void happens only
when several contenders are backlogged and every quantum is smaller than the
debt it has to cover. P0 issues only while the grant FIFO has more free
entries than picks in flight.

8 Fetch rules
=============

The refill evaluation runs at P4 for every grant and every probe, on the
queue's word after the grant. The rules are listed below.

1. A line starting at the fetch index is read if a descriptor lies between
   the fetch index and the tail, the line start is less than 16 ahead of the
   grant index (6 for a slow queue), fewer than two lines are tracked and the
   issue queue has room. Line k+2 is thus read at the first pick of line k.
2. A second line is read in the same evaluation when the first reaches its
   line end and no line was tracked before.
3. The valid range of a line runs from the fetch index to the line end or the
   tail at issue. Only those slots are installed and granted. The fetch index
   moves to the end of the range, so a tail that later moves inside the line
   reads the line again, starting at the first slot not read before.
4. A probe slot is inserted for a queue that is idle with pending set. Its
   evaluation restarts the fetch index at the grant index and clears dropped.
   Probes are at least seven cycles apart.
5. Rows are installed in line order and row order. A row is written when the
   queue caches at most four descriptors, so the row it replaces has been
   granted.
6. A line whose row finds no free row buffer is dropped, and so is a row that
   has waited 15 ticks while at most one buffer is free. A drop sets dropped
   and pending. The queue's other lines are thrown away as they arrive, and
   the queue is read again from its grant index once it is idle.
7. While ``mem_link_up`` is low a half-received row is thrown away and every
   sent read without all four beats is sent again after the link rises.
   Rows received before stay valid.
8. A request carries the byte address ``RING_BASE`` + q x ``RING_ENTRIES`` x 8
   + (8 x line mod ``RING_ENTRIES``) x 8 of the line and its ring index
   8 x line.
