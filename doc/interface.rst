.. ==========================================================================
.. interface.rst: ports, fields and registers of copperhead_sch
.. ==========================================================================

==========================================
Copperhead-SCH interface specification
==========================================

1 Overview
==========

Copperhead-SCH (``copperhead_sch``) is the egress scheduler of a traffic-manager
buffer chiplet. It holds 512 descriptor queues for 32 channels, reads descriptor
lines from CXL-attached memory into on-block head caches, and grants one burst
descriptor per ``clk_core`` cycle. This document gives everything that is seen at
the ports and through the registers, fully enough to verify the block from it.
The internal pipeline is described in the specification.

A queue is numbered ``q[8:0] = {channel[4:0], class[1:0], index[1:0]}``. Every
channel has four classes and every class has four queues.

2 Clocks, resets and test ports
===============================

The clocks are asynchronous to each other. The table lists them.

=============  ===========  ===========================================================
Port           Period       Use
=============  ===========  ===========================================================
``clk_core``   1.111 ns     scheduler, enqueue, grant, credits, pass-through, registers
``clk_mem``    1.000 ns     CXL.mem request and response ports
``clk_fab``    2.500 ns     AHB-Lite slave
``clk_scan``   10.000 ns    scan shift, and slow capture of the ``clk_fab`` flops
=============  ===========  ===========================================================

The resets are active low, asserted asynchronously and released synchronously
inside the block.

==============  ===========  ====================================================
Port            Domain       Minimum assertion
==============  ===========  ====================================================
``rst_core_n``  clk_core     13.2 ns (12 clk_core, 14 clk_mem or 6 clk_fab cycles)
``rst_mem_n``   clk_mem      7.5 ns (8 clk_mem or 7 clk_core cycles)
``rst_fab_n``   clk_fab      9.0 ns (4 clk_fab or 9 clk_core cycles)
==============  ===========  ====================================================

Each minimum lets the far half of every crossing that the reset clears see it
through a two-stage synchronizer and return its reset-done level before the
domain leaves reset. The specification derives the figures. The cycle counts
name, for each clock that the reset clears, the least whole number of its
cycles that covers the minimum. Those clocks run throughout the reset.

The test ports are listed below. In the functional mode ``test_mode`` and
``scan_en`` are low and ``scan_in`` is ignored.

==================  =====  =====================================================
Port                Dir    Function
==================  =====  =====================================================
``test_mode``       in     selects scan shift or capture (section 13)
``scan_en``         in     high for shift; its falling edge triggers a capture
``scan_in[15:0]``   in     serial input of chain 0 to 15
``scan_out[15:0]``  out    serial output of chain 0 to 15 (low in the RTL)
==================  =====  =====================================================

3 Pass-through bus
==================

``pt_in[575:0]`` enters at the west edge and leaves as ``pt_out[575:0]`` at the
east edge through exactly two ``clk_core`` register stages. The bus has no valid
bit, no reset and no logic. A value that the west neighbour launches at edge t
is sampled by the first stage at edge t+1 and driven on ``pt_out`` after edge
t+2, so the east neighbour samples it at edge t+3.

4 Enqueue port
==============

A notification tells the block that the descriptor writer has stored new
descriptors in the ring of one queue. It is transferred on a rising edge of
``clk_core`` with ``enq_valid`` and ``enq_ready`` both high.

================  ==========  ===================================================
Field             Bits        Function
================  ==========  ===================================================
queue             [8:0]       queue number ``{channel, class, index}``
tail              [24:9]      new tail index: one past the newest descriptor
bytes             [47:25]     bytes of burst data added by these descriptors
================  ==========  ===================================================

The tail counts descriptors modulo 2^16. The writer keeps at most the ring size
(``RING_ENTRIES``) descriptors outstanding in a queue, counting from the oldest
descriptor not yet granted, and never rewrites a ring slot before the
descriptor in it has been granted. A notification whose tail equals the queue's
current tail changes nothing but the byte count. ``bytes`` is added to the
channel's backlog counter (``CHANNEL_BACKLOG``).

``enq_ready`` is low while ``rst_core_n`` is asserted, and after its release until
the state banks have been cleared (at most 160 ``clk_core`` cycles). It can also
go low for flow control while a notification waits for a state bank whose write
queue is full and every wait slot is taken (section 14.1). It does not depend on
``enq_valid`` or ``enq_data``, and a notification not yet transferred may be
withdrawn or changed.

5 Descriptors in CXL memory
===========================

Queue q has a ring of ``RING_ENTRIES`` 64-bit descriptors, where ``RING_ENTRIES``
is 2^``RING_LOG2``. Descriptor i of queue q is stored at byte address::

    RING_BASE + q * RING_ENTRIES * 8 + (i mod RING_ENTRIES) * 8

in little-endian order. The block reads whole 64-byte lines of eight
descriptors, aligned to 64 bytes. The descriptor format is given below.

=========  ========  =================================================
Field      Bits      Function
=========  ========  =================================================
length     [15:0]    burst length in bytes, charged to DRR deficits,
                     channel and class token buckets and the backlog
handle     [63:16]   buffer handle, passed to the grant unchanged
=========  ========  =================================================

A length of zero is allowed. Such a descriptor is granted in ring order and
takes a credit like any other, and no bytes are charged for it.

6 Grant port
============

A grant is transferred with ``gnt_valid`` and ``gnt_ready`` both high.
``gnt_valid`` is never high while ``rst_core_n`` is asserted. Once high it stays
high, with ``gnt_data`` unchanged, until the transfer.

================  ==========  ======================================================
Field             Bits        Function
================  ==========  ======================================================
descriptor        [63:0]      the descriptor as read from the ring
queue             [72:64]     queue number
index             [88:73]     ring index of the descriptor (modulo 2^16)
sequence          [95:89]     grant count modulo 128, zero for the first grant
                              after ``rst_core_n``
================  ==========  ======================================================

Every descriptor that the writer notified is granted exactly once, and the
grants of one queue come in ring order, unless a reset of ``clk_core``
intervenes.

7 Credit port
=============

The egress side returns burst credits per channel. A return is transferred
with ``crd_valid`` and ``crd_ready`` both high.

====================  ======  ==========================================
Port                  Dir     Function
====================  ======  ==========================================
``crd_valid``         in      a credit return is offered
``crd_ready``         out     the return is accepted
``crd_channel[4:0]``  in      channel
``crd_count[7:0]``    in      credits returned, 0 to 255
====================  ======  ==========================================

Every channel holds zero credits after ``rst_core_n``. Each grant of the channel
takes one credit. The credit counter saturates at 4095. At every cycle, the
grants of a channel since the reset never exceed the credits returned to it.
``crd_ready`` is high whenever the core domain is out of reset.

8 CXL.mem ports
===============

Both ports run on ``clk_mem``. A read request asks for one 64-byte line.

================  ==========  =====================================================
Field             Bits        Function
================  ==========  =====================================================
address           [63:0]      byte address of the line, bits [5:0] zero
tag               [70:64]     request tag, below ``TRACKER_ENTRIES``
queue             [79:71]     queue whose ring holds the line
index             [95:80]     ring index of the first descriptor of the line
sequence          [127:96]    request count modulo 2^32, zero for the first
                              request after ``rst_mem_n``
================  ==========  =====================================================

Once high, ``cxl_req_valid`` stays high, with ``cxl_req_data`` unchanged, until
the transfer. This holds through ``rst_core_n``, and only ``rst_mem_n``
withdraws a request.

A response returns the line as four beats on ``cxl_rsp_data[127:0]`` with the
request's tag on ``cxl_rsp_tag[6:0]``. Beat b holds bytes 16b to 16b+15 of
the line, so beat 0 carries descriptors 0 and 1 (descriptor 0 in bits [63:0]).
Reads complete in any order. The four beats of one read arrive in order and
are not interleaved with another read's beats.

A tag is not reused until all four beats of its response have been accepted.
The block accepts response beats whenever it is out of reset, except while it
holds back beats for a full row buffer (``cxl_rsp_ready`` low).

Interface rule: ``rst_mem_n`` also resets the CXL controller's read port, which
discards every outstanding read and every beat not yet transferred. After
``rst_mem_n`` no response arrives for a request made before it.

9 AHB-Lite slave
================

The slave runs on ``clk_fab`` and supports 32-bit single transfers
(``ahb_hsize`` = 3'b010). A transfer of any other size, to an address that is
not a multiple of four, or to an address that holds no register, gets the
two-cycle ERROR response.

====================  ======  ============================================
Port                  Dir     Function
====================  ======  ============================================
``ahb_hsel``          in      slave select
``ahb_haddr[11:0]``   in      byte address
``ahb_htrans[1:0]``   in      IDLE, BUSY, NONSEQ, SEQ
``ahb_hwrite``        in      write
``ahb_hsize[2:0]``    in      transfer size
``ahb_hwdata[31:0]``  in      write data
``ahb_hready``        in      the previous transfer has ended on the bus
``ahb_hrdata[31:0]``  out     read data
``ahb_hreadyout``     out     this slave ends its transfer
``ahb_hresp``         out     ERROR response
====================  ======  ============================================

Registers live in the ``clk_core`` domain. An access waits (``ahb_hreadyout``
low) until the core domain acknowledges it. A ``CLASS_RATE`` access is served
when the refill walk reaches its class, which it does once every 128
``clk_core`` cycles, so the core domain holds it for up to 131 of them. An
access abandoned by ``rst_fab_n`` is still finished in the core domain, and the
first access after the reset waits for it, which matters only when the
abandoned access is to ``CLASS_RATE``. The greatest waits are given below,
allowing one late edge at each synchronizer. They hold once ``STATUS`` shows
init done. Until then a ``CLASS_RATE`` access also waits for the clearing walk,
up to 117 wait states.

========================================================================  ===========  ========
Access                                                                    Wait states  Wait
========================================================================  ===========  ========
any register but ``CLASS_RATE``                                           8            20 ns
``CLASS_RATE``                                                            65           162.5 ns
any register but ``CLASS_RATE``, first after an abandoned ``CLASS_RATE``  61           152.5 ns
``CLASS_RATE``, first after an abandoned ``CLASS_RATE``                   118          295 ns
========================================================================  ===========  ========

An access while ``rst_core_n`` is asserted, or before its release has reached
the slave, gets the ERROR response. No transfer gets it for ``rst_fab_n``. A
transfer sampled at any ``clk_fab`` edge after ``rst_fab_n`` rises, the first
included, is served. At the first edge it waits while the release passes the
slave's reset synchronizer, one wait state more than at the second edge,
whatever the phase of the release within the cycle.

9.1 Register map
----------------

All registers are 32 bits. Unused bits read as zero and ignore writes. A
write to a read-only register is ignored and completes OKAY.

==========  ======================  ====  ==========  ============================================
Offset      Name                    Acc   Reset       Function
==========  ======================  ====  ==========  ============================================
0x000       ID                      RO    0x43534801  block identifier
0x004       CONTROL                 RW    0x0         bit 0 enable: picks start only when set
0x008       STATUS                  RO    --          bit 0 init done (state banks cleared)
0x010       RING_BASE_LO            RW    0x0         ring base address [31:6]; bits [5:0] read 0
0x014       RING_BASE_HI            RW    0x0         ring base address [63:32]
0x018       RING_LOG2               RW    0x3         log2 of ring entries, 3 to 15
0x020-02C   CLASS_QUANTUM[k]        RW    0x200       DRR quantum of class index k, bytes [15:0]
0x030-03C   QUEUE_QUANTUM[j]        RW    0x200       DRR quantum of queue index j, bytes [15:0]
0x040       CHANNEL_BURST           RW    0x2000      channel bucket size, bytes [19:0]
0x044       CLASS_BURST             RW    0x2000      class bucket size, bytes [19:0]
0x080-0FC   CHANNEL_RATE[c]         RW    0x0         channel rate, bytes per 128 cycles [15:0];
                                                      zero means unshaped
0x100-17C   CHANNEL_BACKLOG[c]      RO    0x0         bytes notified less bytes granted [31:0],
                                                      held at 0 and at 0xFFFFFFFF
0x180-1FC   CHANNEL_CREDIT[c]       RO    0x0         credits held [11:0]
0x200-3FC   CLASS_RATE[c*4+k]       RW    0x0         class rate, bytes per 128 cycles [15:0];
                                                      zero means unshaped
==========  ======================  ====  ==========  ============================================

Configuration registers are written while the affected queues are idle, or
take effect as described in section 11. A write to ``RING_LOG2`` stores bits
[3:0], and a value below 3 is stored as 3. A quantum of zero is not allowed.

After ``CONTROL.enable`` is cleared no pick starts, and only the picks already
made are granted. They are at most nine, because the grant FIFO and its output
register have room for every pick in flight.

``CHANNEL_BACKLOG`` and ``CHANNEL_CREDIT`` are sampled in the ``clk_core``
domain at one edge within the access. A read counts every notification, grant
and credit return transferred before the access began, and may or may not
count those transferred during it. An exact figure can therefore be expected
only while no transfer of the channel is under way.

10 Scheduling
=============

A channel can be picked when it holds a credit beyond its picks in flight,
its token balance is positive or it is unshaped, and one of its classes can be
picked. Channels are served round robin, starting after the last channel
picked, and after ``rst_core_n`` the search starts at channel 0. Within a
channel the classes share by deficit round robin with quanta
``CLASS_QUANTUM``, and within a class the four queues share by deficit round
robin with quanta ``QUEUE_QUANTUM``. A class can be picked when one of its
queues has a descriptor in the head cache and its class balance is positive or
it is unshaped.

A class or queue is backlogged while it holds notified descriptors not yet
granted. Over any window in which two classes of one channel stay backlogged
and the channel is the only limit, there is a number of rounds n for which
each class has been granted n times its quantum, within one quantum plus one
maximum length. Queues of one class behave the same with their quanta.

Token buckets gain their rate every 128 ``clk_core`` cycles, up to the burst
size, and lose the length of each grant. A bucket may go negative. A shaped
channel or class is granted no more than rate x (cycles / 128 + 1) + burst +
one maximum length over any window.

In the DRR bound the maximum length is the longest length granted to either
contender in the window or in its last grant before it, since a contender
carries the debt of that grant into the window (section 14.7). In the shaping
bound it is the longest length granted in the window. Windows are counted in
``clk_core`` cycles at the grant port, over stretches in which ``gnt_ready``
stays high. A window that starts as ``gnt_ready`` rises can also hold up to
nine grants picked before it, which waited in the grant FIFO.

11 Requests that meet on one resource
=====================================

The table gives the outcome wherever two requests can meet on one address or
resource in one cycle.

====================================================  ===================================================
Case                                                  Outcome
====================================================  ===================================================
enqueue and grant of one queue in one cycle           both take effect; the grant counts against the
                                                      old tail, the notification is not lost
refill row write and grant read on one head-cache     the grant read goes first; the row write waits
bank
credit return and pick of one channel                 both take effect; the pick uses the count before
                                                      the return
AHB write of a quantum or rate while it is in use     takes effect at the next deficit or token update
                                                      of that class or channel; no grant is lost
AHB write of RING_BASE or RING_LOG2 with reads        the order is free: reads issued before the write
outstanding                                           use the old value. Software writes them only
                                                      while the block is idle
two notifications for one queue in consecutive        both take effect in order
cycles
accesses during ``rst_core_n``                        ``enq_ready``, ``crd_ready``, ``gnt_valid`` low;
                                                      AHB gets ERROR
accesses during ``rst_mem_n``                         ``cxl_req_valid``, ``cxl_rsp_ready`` low
accesses during ``rst_fab_n``                         ``ahb_hreadyout`` high, ``ahb_hresp`` low up to the
                                                      first ``clk_fab`` edge after the release. A transfer
                                                      sampled while the pin is low takes no effect
====================================================  ===================================================

12 Resets of one domain
=======================

``rst_core_n`` alone
    Every queue becomes empty with tail and fetch index 0, all credits and
    token balances are cleared, every register returns to its reset value and
    descriptors in the head caches and the grant FIFO are lost. The descriptor
    writer restarts every ring at index 0. Reads that were outstanding on CXL
    complete and are discarded, and their tags are not reused until they have.

``rst_mem_n`` alone
    Outstanding reads are lost on both sides (section 8). The core side reads
    every tracked line again once the mem side is out of reset. No descriptor
    is lost, duplicated or granted out of order.

``rst_fab_n`` alone
    The AHB slave returns to idle. An access in progress is abandoned, and a
    register write that had already crossed to the core domain completes. The
    next access gets its own data or takes effect, after the wait given in
    section 9.

13 Test modes
=============

================  ===========  =========  =====================================
Mode              test_mode    scan_en    Clocks of core and mem flops
================  ===========  =========  =====================================
functional        0            0          their own clocks through the OCCs
shift             1            1          ``clk_scan``
capture           1            0          two pulses of their own clock per
                                          capture trigger; ``clk_fab`` flops get
                                          one ``clk_scan`` pulse
================  ===========  =========  =====================================

Tester sequence. ``test_mode`` rises together with ``scan_en``, while
``clk_scan`` is low. ``scan_en`` then stays high for at least the synchronizer
depth plus two cycles of ``clk_fab`` (the slowest source clock), 12.5 ns,
before ``clk_scan`` pulses. ``clk_scan`` is low around every edge of ``scan_en``.
The falling edge of ``scan_en`` triggers one capture: each OCC gives exactly two
pulses at the full rate of its source clock, after a fixed delay of four source
cycles. Leaving test mode is the reverse: ``scan_en`` high, then ``test_mode``
and ``scan_en`` low together with ``clk_scan`` low.

14 State words and rules as built
=================================

This section gives the internal state of the scheduler as the RTL holds it:
the words of the state and class-bucket banks, the head-cache rows, the flags
and counters in flops, the tracker, the pick pipeline and the fetch rules.
Verification needs it where a test reaches a corner that the ports alone
don't show.

14.1 Queue-state word
---------------------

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
for the row of a waiting entry replaces the value of the youngest such entry,
unless that entry is at the head. A notification for a bank whose queue is
full waits in one of four slots that the banks share, and a newer tail for
the same queue replaces its value there. The slots are served in turn, ahead
of the notification register, whenever their bank has room. A tail still in a
bank's queue, or written by the same edge as the read, is forwarded into the
P2 word. A tail in the notification register or a slot is not, and reaches
the word only when it enters the bank's queue. After ``rst_core_n`` the banks
are written with zeros for 128 cycles, and ``enq_ready`` stays low until this
walk ends.

14.2 Class-bucket word
----------------------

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
rate with the bucket in the same masked write. The wait that an AHB access
sees is given in section 9.

14.3 Head-cache rows
--------------------

A queue owns eight descriptor slots in two 256-bit rows. Row h holds the
descriptors whose index bit 2 equals h, and descriptor slot s = index[1:0]
lies in bits [64s+63:64s]. Row h of queue j in class (c, k) lies in
head-cache bank (j + c + k + h) mod 4 at address {c, k, h}. The grant read
at P3 has the bank port first. A row write waits in a one-row staging
register for a cycle in which P3 does not read that bank.

14.4 Per-queue flags
--------------------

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
dropped      1     drop; cleared by restart         read nothing until the queue
                                                    restarts (section 14.8, rule 4)
slow         1     first row of a line waited 192   read line k+2 at the seventh pick
                   to 256 cycles; cleared when the  of line k
                   queue starves at the slow reach
===========  ====  ===============================  ==================================

The first row of a line is the row that holds the first slot the line
needs: row 0, or row 1 for a line read again from slot 4 on. Each class also
keeps three flags in flops, given below.

===========  ===============================  ==================================
Flag         Set or changed by                Function
===========  ===============================  ==================================
slower       first row of a line read at the  lines of slow queues read while it
             slow reach waited 192 to 256     is set are read at the slow reach,
             cycles; cleared when a queue of  and hold no class and mark nothing
             the class starves at the slower  (section 14.6)
             reach
keep_full    first row of a line read at the  clears the slow flags of the
             full reach staged without        class's queues and keeps them
             waiting with one to four         clear
             descriptors cached, while the
             reach was not cut; cleared when
             a queue of the class restarts
keep_slow    the same for a line read at the  clears the slower flag and keeps
             slow reach                       it clear
===========  ===============================  ==================================

A queue starves when its last cached descriptor is granted while a line of
it is still tracked. A starve at the full reach changes no flag, and a
starve does not hold a class.

A queue is idle when count and lines are both zero. Notifications and drops
win over an evaluation that clears pending in the same cycle, and a
notification for the class row between the P2 read and P5 keeps pending set.

14.5 Class and channel flops
----------------------------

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

14.6 Tracker entry and row buffer
---------------------------------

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
reach          2     reach the line was read at: full, slow, slower
                     (the slow reach while the class was marked
                     slower), or a restart
request        1     read waits to be sent
sent           1     read taken by the request port
beats          1     all four beats received
discard        1     line dropped: its rows are thrown away
=============  ====  =================================================

Sixteen row buffers each hold 256 bits of data with the tag, the row, the
queue, the number of new descriptors and an age in units of 64 cycles. Each
buffer also holds a waiting flag and a stall flag. The waiting flag is set
when the install engine checks the row and finds its queue caching more than
four descriptors, and cleared by a check that finds four or fewer. The stall
flag is set when the queue's channel had no credit or no channel tokens for
one more pick two cycles earlier, as the first credit and token flags of
section 14.5 give it. A count of the ticks since the row's queue was last
granted is set to 4 when the row arrives, cleared by each grant of the
queue (at P4 of its pick), and counts ticks up to 4; the row is served
while it is below 4 (section 14.8, rule 6). A response beat is registered on arrival, its tracker
entry is read in the next cycle, and the row buffer is chosen and written in
the cycle after. Entries are freed one at a time, one cycle after they are
chosen.

14.7 Pick pipeline
------------------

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
positive. A new round, in which every class of the channel gains its
quantum, starts only when no ready class of the channel has a positive
deficit and none is in flight. A class that is not ready at the round start
is held to one quantum, so that a class that turns ready within the round
(tokens back, head refilled) takes its turn in that round. In the queue stage the queue whose turn is running goes on while
its deficit is positive. Each later queue in turn gains its quantum and is
served if that makes the deficit positive. A class alone in its channel, or
a queue alone in its class, is served even when its quantum leaves the
deficit at or below zero, and its deficit is cleared at P5, since a share
needs two backlogged contenders. Otherwise a slot whose class or queue pick
finds nothing is void, and P5 returns its reservations. A void happens only
when several contenders are backlogged and every quantum is smaller than the
debt it has to cover. P0 issues only while the grant FIFO has more free
entries than picks in flight.

14.8 Fetch rules
----------------

The refill evaluation runs at P4 for every grant and every probe, on the
queue's word after the grant. The rules are listed below.

1. A line starting at the fetch index is read if a descriptor lies between
   the fetch index and the tail, the line start is less than the reach
   ahead of the grant index, fewer than two lines are tracked and the issue
   queue has room. The reach is 14, so line k+2 is read at the third pick of
   line k. It is 10 for a slow queue, also in a slower class, where the
   flags of section 14.4 apply. The issue queue holds four
   reads. A read needs two free places, but that of a probe's restart
   (rule 4) one, so the last place is kept for an idle queue.

   Every reach is cut by one after each tick of 64 cycles in which the mean
   number of row buffers in use exceeds 7, and given back by one after a
   tick in which it is below 5. A buffer whose row has its waiting and
   stall flags set and is not served (section 14.6) is not counted as in
   use. The reach of
   14 is cut to no less than 4 and no less than a floor taken from the last
   read timed. One read at a time is timed, from the cycle in which its
   request is taken to the first beat of its response. The floor is the
   greater of its latency in cycles divided by 32 and rounded down, plus 3,
   and the number n of grants of its class in that time, plus 2, plus n/2
   rounded down where n is 4 or more. A cut reach applies to slow queues
   only where it is below their own reach.
2. A second line is read in the same evaluation when the first reaches its
   line end and no line was tracked before.
3. The valid range of a line runs from the fetch index to the line end or the
   tail at issue. Only those slots are installed and granted. The fetch index
   moves to the end of the range, so a tail that later moves inside the line
   reads the line again, starting at the first slot not read before.
4. A probe slot is inserted for a queue that is idle with pending set. Its
   evaluation restarts the fetch index at the grant index and clears dropped.
   Probes are at least seven cycles apart. A queue with dropped set that
   tracks no line also restarts at the evaluation of a grant that leaves it
   at most four cached descriptors: the fetch index restarts at the first
   slot after them, and dropped is cleared. Both restarts read their lines at
   the restart reach, which holds no class (section 14.4).
5. Rows are installed in line order and row order. A row is written when the
   queue caches at most four descriptors, so the row it replaces has been
   granted.
6. A row is served while its queue has been granted since the row arrived,
   the last time within 4 ticks. A row whose first beat finds no free row
   buffer takes the buffer of a row with its waiting and stall flags set
   that is not served, and that row's line is dropped. The
   two lowest buffers with both flags set are picked in the cycle before
   the beat. The first of them that still has both flags, is not under
   check and holds no row of the arriving line's own queue is taken. Where
   neither qualifies, the arriving line is dropped. A row that is not served
   and has waited 8 ticks while at most one buffer is free is dropped as
   well, except in a cycle in which a row finds no free buffer, so at most
   one drop is reported per cycle. A drop sets dropped and pending on the
   queue of the line thrown away. The queue's other lines are thrown away as
   they arrive, and the queue is read again under rule 4 once it tracks no
   line. Release 1.0 gives a waiting row up by its age alone.
7. While ``mem_link_up`` is low a half-received row is thrown away and every
   sent read without all four beats is sent again after the link rises.
   Rows received before stay valid.
8. A request carries the byte address ``RING_BASE`` + q x ``RING_ENTRIES`` x 8
   + (8 x line mod ``RING_ENTRIES``) x 8 of the line and its ring index
   8 x line.
