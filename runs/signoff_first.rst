.. ==========================================================================
.. signoff_first.rst: first whole sign-off of the routed layout
.. ==========================================================================

=========================================
First whole sign-off
=========================================

1 What ran
==========

The layout of commit e057fbc (RTL as at 0033952, ``TRACKER_ENTRIES`` = 64)
was built by ``make`` from synthesis to GDS, and the whole sign-off was
started on it in a clean clone of that commit, with four jobs and doubled
time-outs (``make signoff-run``). The own checks ran on the same layout. The
run had not reached its verdict when this record was written: the checks
below are those that had reported, and the timing figures are read from the
run's own reports of the modes that had finished.

The layout is summarized below.

===========================  ================================================
Figure                       Value
===========================  ================================================
Synthesized cells            129,405, of them 25,995 registers
Routed logic cells           150,324
Core                         320.11 x 200.88 um
Router violations            0 (check_drc: 0)
===========================  ================================================

2 Sign-off checks
=================

The checks that had reported gave the results below.

===========  ======  =========================================================
Check        Result  Figures
===========  ======  =========================================================
lock         pass    2 of 2
size         pass    2 of 2
placement    pass    4 of 4
structure    fail    5 of 6: ``ahb_htrans[0]`` is an unread input
design       pass    14 of 14
grid         pass    7 of 7
rtl          error   read_slang killed by the kernel for memory (24 GB)
crossings    pass    13 of 13
lvs          pass    7 of 7, macros as black boxes
macros       pass    11 of 11
bench        fail    15 of 23: runs fetch, credits and blocked fail, and five
                     pending rows were keyed by test, not by run
coverage     error   1 of 2: it stops at the failing run test=fetch
antenna      N/A     the kit has no antenna rules
===========  ======  =========================================================

The timing reports of the finished modes give the figures below (capture
was still being timed).

============  ============  ============  ======================================
Mode, corner  Setup         Hold          Other
============  ============  ============  ======================================
func SS       +30.1 ps      +20.9 ps      slew 374 ps at the mem OCC switch
                                          (limit 320 ps)
func FF       +255.4 ps     +6.4 ps
shift SS      +284.4 ps     -312.1 ps     95 hold misses, same slew miss
shift FF      +374.1 ps     -165.6 ps     191 hold misses
============  ============  ============  ======================================

The worst shift path runs from the fab tree into the core tree.

.. code-block:: text

   Startpoint: u_register_bridge.request$_SDFFE_PP0P_ (clocked by clk_scan)
   Endpoint: u_register_bridge.u_request_sync.u_first (clocked by clk_scan)
      0.0978 ^ u_register_bridge.request$_SDFFE_PP0P_/CLK (SDFHx1_ASAP7_75t_R)
      0.5017 ^ u_register_bridge.u_request_sync.u_first/CLK (SDFHx1_ASAP7_75t_R)
     -0.3121   slack (VIOLATED)

3 Own checks
============

The own checks gave the results below.

==============  ======  =====================================================
Check           Result  Figures
==============  ======  =====================================================
scan-sim        pass    16 chains of 95 to 1,853 flops, no mismatch
clock-check     fail    core tree at SS over 420 ps in every mode
layout-figures  pass    SLVT 7.0% of logic cells (limit 35%), utilization
                        53.7% (cells, taps and macros over the core)
reset-xcheck    pass    1,458 core samples
==============  ======  =====================================================

The clock check measures the extracted layout without on-chip variation.
Its lines for the core tree at SS read as follows, and every other tree and
corner was within the limits.

.. code-block:: text

   clock check: func     core SS clk_core skew   43.7 ps  insertion  420.2 to  463.9 ps  FAIL
   clock check: shift    core SS clk_scan skew   45.6 ps  insertion  439.2 to  484.8 ps  FAIL
   clock check: capture  core SS clk_core skew   44.5 ps  insertion  419.4 to  463.9 ps  FAIL

Each new check was seen to fail on a bad input. The scan flush of a netlist
copy with one flop's scan input tied low failed chain 6 with 126 of 257 bits
wrong. The clock check fails on this layout itself. The Vt check failed at
46.9% SLVT on a copy of the layout with 60,000 RVT cells swapped to SLVT.

4 Diagnosis
===========

The core tree has six buffer levels behind the OCC and reaches about 24,000
flops, 340 ps at SS. In front of the OCC, the raw clk_core net carries two
more buffers, and clk_scan passes two small inverters that repair inserted
(``rebuffer36000``, ``rebuffer36003``, 113 ps). The flow times only the
functional constraints, in which clk_scan is not a clock. The mem and fab
trees are much shorter (328 and 158 ps in func at SS), so in shift, where
one clk_scan drives all three trees, paths between trees miss hold by up to
312 ps. These are functional D paths, and outputs of fab flops whose port
budget counts from the mean clk_scan arrival, which the core tree sets.
Keeping clk_scan out of repair, a shallower core tree and balanced arrivals
across the three trees should clear both the insertion and these hold
misses.

The slew miss is at ``B2`` of the mem OCC switch, the scan select input
(374 ps against 320 ps).

``ahb_htrans[0]`` is not read, since the slave tells transfers from IDLE
and BUSY by ``htrans[1]`` alone. It needs an entry under ``[[allow]]`` with
that reason.

The three bench runs fail on the RTL of this layout as follows: fetch
(register 134 reads 0x64 where the backlog should saturate at zero),
credits (register 180 reads 0xd42, expected 0xd3c) and blocked
(640.1 M/s beside four blocked channels, 683.6 M/s needed).

The rtl check did not run to an answer: its read of the RTL was killed for
memory while other checks ran beside it. It must be run alone
(``--only rtl``).

5 Not run
=========

The checks mutants, gatesim, equiv, routing, power,
ir, drc, corners, parasitics, slack, clocks, electrical, sdc, constrained,
exceptions, levels, goals, faults and record had not reported, and capture
mode had not been timed. The gate-level OCC simulation does not exist yet
and was not run.
