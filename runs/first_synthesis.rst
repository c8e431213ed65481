.. ==========================================================================
.. first_synthesis.rst: first full-size synthesis and placement
.. ==========================================================================

=========================================
Run 1: first full-size synthesis
=========================================

The first top that compiled (RTL 7e82c68, ``TRACKER_ENTRIES`` = 64, clocks at
1.111 ns, 1.000 ns and 2.500 ns) was synthesized whole, with all nine macros,
and taken through floorplan, scan swap and placement.

Synthesis gave 138,810 cells, 25,138 of them registers, with a cell area of
31,182 um2 and 11.6% SLVT cells. About 30,000 cells are the inverters that
keep each register's polarity beside the flops. The plan's estimate was
50,500 cells. The largest groups of registers are listed below.

=======================================  =========
Registers                                Count
=======================================  =========
class token balances (shaper)            2,304
class deficits (class stage)             2,176
row buffers (fetch)                      2,048
per-queue descriptor counts (enqueue)    2,048
response FIFO storage                    1,072
per-queue line counts, backlog counters  1,024 each
=======================================  =========

Placed timing at SS missed clk_core by 152 ps (TNS -163.6 ns); clk_mem had
+156 ps and clk_fab +941 ps. The failing endpoints fell into four groups.

=====================================================  ========  ===================================
Path                                                   Ends      Cause
=====================================================  ========  ===================================
``u_queue_stage.p4_index`` to ``u_fetch.commit_pending``  1       refill evaluation and commit in one
                                                                 stage
``u_shaper.visit_row`` to ``class_balance``             1,073     128-way write decode and the
                                                                 balance adder in one stage
``u_fetch.entry_need`` to ``u_enqueue.lines``           1,018     tracker release fanned out to 512
                                                                 per-queue counters
``enq_valid``, ``enq_data`` to the backlog adders       790       32 adders straight from the port
=====================================================  ========  ===================================

The fixes went into the RTL: the refill evaluation, release and request paths
were shortened, the class refill walk was split over two cycles, the backlog,
credit and channel token counters were updated through one adder each, and
the response tag lookup moved one cycle ahead of the row buffers. Run 3 shows
the result.
