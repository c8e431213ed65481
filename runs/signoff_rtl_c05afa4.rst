.. ==========================================================================
.. signoff_rtl_c05afa4.rst: whole sign-off of the frozen RTL
.. ==========================================================================

==============================================
Runs 10 and 11: whole sign-off of the frozen RTL
==============================================

1 What ran
==========

Run 11 is ``make signoff THREADS=6 SIGNOFF_JOBS=3 SIGNOFF_FLAGS=--record`` on
a clean checkout of commit ac9f622: the frozen RTL c05afa4, the outline fixed
at freeze, the clock trees of run 6, the grid of run 7 and synthesis without
``FAx1``. The build from synthesis to GDS took about 12 minutes and gave the
layout below.

===========================  ================================================
Figure                       Value
===========================  ================================================
Synthesized cells            137,930, 10.5% SLVT
Routed logic cells           159,565, 5.1% SLVT (limit 35%)
Core, die                    330.05 x 205.20 um, 334.37 x 209.52 um
Utilization                  52.5% placed, 53.4% routed
Global routing               945 tracks over the adjusted capacity, none
                             short of real tracks
Router violations            0
Flow setup, clk_core at SS   +18.4 ps after detailed routing
Flow hold at FF              +6.4 ps after detailed routing
Hold cells                   3,466, of them 104 before macro inputs
===========================  ================================================

Run 10 was the same command on commit 8153048, which still used ``FAx1``. It
was stopped after 75 minutes to give run 11 the machine, once all checks but
drc, gatesim, mutants, routing and the timing audits (clocks, sdc,
constrained, exceptions) had passed. On the same layout before, the kit's
deck had found 56 markers of rule V1.S.2, all between the two cuts that the
router puts on the A and B pins of ``FAx1`` (run 7). Without that cell the
deck passed on 143 of 714 windows in 1,547 s, which decided the change.

2 Sign-off checks
=================

The checks gave the results below, in the order in which they reported.

===========  ======  ========================================================
Check        Result  Figures
===========  ======  ========================================================
lock         pass    2 of 2 items passed, 0 s
rebuilt      n/a     no [[rebuilt]] view is listed
frozen       n/a     the configuration freezes nothing
antenna      n/a     the kit has no antenna rules
size         pass    2 of 2 items passed, 59 s
structure    pass    7 of 7 items passed, 115 s
grid         pass    7 of 7 items passed, 152 s
design       pass    14 of 14 items passed, 168 s
placement    pass    4 of 4 items passed, 200 s
crossings    pass    13 of 13 items passed, 744 s
lvs          pass    7 of 7 items passed, 813 s
equiv        pass    6 of 6 items passed, 1821 s
macros       pass    11 of 11 items passed, 1868 s
power        pass    6 of 6 items passed, 2984 s
rtl          pass    6 of 6 items passed, 3292 s
electrical   pass    19 of 19 items passed, 3736 s
parasitics   pass    3 of 3 items passed, 3736 s
slack        pass    60 of 60 items passed, 3750 s
corners      pass    14 of 14 items passed, 3751 s
coverage     pass    3 of 3 items passed, 3913 s
bench        pass    18 of 18 items passed, 3982 s
ir           pass    2 of 2 items passed, 5169 s
routing      pass    5 of 5 items passed, 5721 s
gatesim      fail    22 of 24 items passed, 6443 s
===========  ======  ========================================================

The run was stopped at 133 minutes, before its verdict, to land the work. Six
checks had not reported, and goals and record come after them. Their figures
from other runs are given below.

===========  ============================================================
Check        State when stopped
===========  ============================================================
drc          still running; the kit's deck passed on the same routed DEF,
             byte for byte, in a run of its own (143 of 714 windows,
             1,547 s, no judged marker)
mutants      32 of 50 mutants simulated; the whole check passed on the same
             RTL and bench in CI of commit 8d36739 (26 of 30 and 18 of 20)
clocks       still running in the timing audit of func at SS
sdc          still running; passed on the placed DEF in the early run of
             the same CI (35 of 35)
constrained  as sdc (26 of 26 in the early run)
exceptions   as sdc (3 of 3 in the early run)
goals        not reached; bench_grant_mps was 900 and the macro area
             12,576 um2, both within their bounds
record       not reached; ``runs/signoff.csv`` is not yet written
===========  ============================================================

The two failing items of gatesim are test=shaping from the random start of
seed 3, on the synthesized and on the routed netlist, now listed in
``tb/pending``. It is the shortfall that the RTL shows from the same start
(run 9): 11,008 bytes in 12,800 cycles against the model's least of
11,136.

.. code-block:: text

   BENCH FAIL shaping at 16557788: shaping case 0: 11008 bytes in 12800 cycles, model bounds 11136 to 14208

3 Timing
========

Sign-off timed each mode at SS, TT and FF on the extracted layout. The worst
slacks are given below (setup and hold of every path group, ports included).

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +27.9 ps   +24.2 ps
func TT        +167.5 ps  +16.5 ps
func FF        +235.5 ps  +6.9 ps
shift SS       +271.6 ps  +24.2 ps
shift TT       +326.1 ps  +16.5 ps
shift FF       +355.9 ps  +6.6 ps
capture SS     +27.9 ps   +24.2 ps
capture TT     +167.2 ps  +16.4 ps
capture FF     +234.9 ps  +6.1 ps
=============  =========  =========

The electrical check found no slew, capacitance or fanout miss in any mode
or corner. Run 10 had given +45.0 ps of setup and +2.3 ps of hold (capture,
FF) on its layout with ``FAx1``.

4 Power and drop
================

Sign-off simulated the workload run (test=workload) on the routed netlist
without cell delays and took its activity from 3.4 to 13.3 us, the window
over which the bench measures the rate. The drop was computed at its power
corner from the 120 feed points a rail under the 20 bump pads of each rail
(integration notes, section 9), with 5 mW for each 256x256 bank and 2 mW for
each register file added to the macros' own Liberty power.

=========  ==========  ==========  ===========
Rail       Drop        Worst       Limit
=========  ==========  ==========  ===========
VDD        2.22%       15.5 mV     3%
VSS        1.85%       12.9 mV     3%
=========  ==========  ==========  ===========

Run 10 gave 2.24% and 1.96% on its layout. Power, drop near the macros and
glitch power are estimates, since the macros have no layout and the activity
has no cell delays.

5 Own checks
============

``make signoff`` runs the own checks after the sign-off command. They were
run on a copy of the same build (the same routed netlist, DEF and database,
byte for byte) while the sign-off command was still running, with
``make -k scan-sim occ-sim occ-sim-timed clock-check layout-figures
reset-xcheck THREADS=4``. All passed, as below.

==============  ======  =====================================================
Check           Result  Figures
==============  ======  =====================================================
scan-sim        pass    16 chains of 95 to 2,026 flops, no mismatch
occ-sim         pass    250 trials a scenario, seed 1: two pulses per
                        trigger at each OCC, one clk_scan pulse at the fab
                        switch, no short phase
occ-sim-timed   pass    the same, with the slow-corner SDF of the layout
clock-check     pass    skew 37.6 ps at most, insertion 311.7 ps at most
                        (core, SS), in every mode
layout-figures  pass    5.1% SLVT, utilization 53.4% routed
reset-xcheck    pass    1,458 core samples, no unknown control output
==============  ======  =====================================================

.. code-block:: text

   clock check: func     core SS clk_core skew   36.7 ps  insertion  275.0 to  311.7 ps  pass
   clock check: shift    core SS clk_scan skew   36.0 ps  insertion  259.8 to  295.8 ps  pass
   clock check: shift    fab  SS clk_scan skew   12.0 ps  insertion  276.4 to  288.4 ps  pass
   clock check: capture  core SS clk_core skew   37.6 ps  insertion  274.1 to  311.7 ps  pass

6 Open and unchecked
====================

The run has no verdict, so the design is not signed off. The gate-level
shortfall of test=shaping stands in ``tb/pending``. Hold at FF has 6.1 ps of
margin. Paths through the macros, their power and the drop beside them rest
on typical-only views with no layout, and are estimates. The own checks ran
on a copy of the build, not inside the ``make signoff`` of this run.
