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
go low for flow control while the block has a notification pending for a busy
state bank.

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
(``ahb_hsize`` = 3'b010). A transfer of any other size, or to an address that
holds no register, gets the two-cycle ERROR response.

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
low) until the core domain acknowledges it, about six ``clk_fab`` cycles. An
access while ``rst_core_n`` is asserted, or before its release has reached the
slave, gets the ERROR response.

9.1 Register map
----------------

All registers are 32 bits. Unused bits read as zero and ignore writes.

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
0x100-17C   CHANNEL_BACKLOG[c]      RO    0x0         bytes notified less bytes granted, saturating
0x180-1FC   CHANNEL_CREDIT[c]       RO    0x0         credits held [11:0]
0x200-3FC   CLASS_RATE[c*4+k]       RW    0x0         class rate, bytes per 128 cycles [15:0];
                                                      zero means unshaped
==========  ======================  ====  ==========  ============================================

Configuration registers are written while the affected queues are idle, or
take effect as described in section 11.

10 Scheduling
=============

A channel can be picked when it holds a credit beyond its picks in flight,
its token balance is positive or it is unshaped, and one of its classes can be
picked. Channels are served round robin, starting after the last channel
picked. Within a channel the classes share by deficit round robin with quanta
``CLASS_QUANTUM``, and within a class the four queues share by deficit round
robin with quanta ``QUEUE_QUANTUM``. A class can be picked when one of its
queues has a descriptor in the head cache and its class balance is positive or
it is unshaped.

Bytes granted to two backlogged classes of one channel, over any window in which
both stay backlogged and the channel is the only limit, are in the ratio of their
quanta within one quantum plus one maximum length each. Queues of one class
behave the same with their quanta.

Token buckets gain their rate every 128 ``clk_core`` cycles, up to the burst
size, and lose the length of each grant. A bucket may go negative. A shaped
channel or class is granted no more than rate x cycles / 128 + burst + one
maximum length over any window.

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
accesses during ``rst_fab_n``                         ``ahb_hreadyout`` high, ``ahb_hresp`` low, no access
                                                      takes effect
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
    The AHB slave returns to idle. An access in progress is abandoned; a
    register write that had already crossed to the core domain completes.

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
