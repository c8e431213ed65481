.. ==========================================================================
.. signoff_rtl_68b7294.rst: whole sign-off after the issue-place fix
.. ==========================================================================

==============================================================
Run 13: whole sign-off of RTL 68b7294 (commit cace920)
==============================================================

1 What ran
==========

Run 13 is ``make signoff THREADS=8 SIGNOFF_JOBS=6 SIGNOFF_FLAGS=--record``
on a clean checkout of commit cace920, with an empty HOME: the RTL with the
issue-place change of run 12 (68b7294), the bench with the two premise fixes
of run 12, and the flow, outline, clock trees and grid of run 11 unchanged.
It started at 02:11 UTC, and the build from synthesis to GDS took about 12
minutes.

===========================  ================================================
Figure                       Value
===========================  ================================================
Synthesized cells            137,048, 11.0% SLVT
Routed logic cells           158,485, 6.3% SLVT (limit 35%)
Core, die                    330.05 x 205.20 um, 334.37 x 209.52 um
Utilization                  52.5% placed, 53.2% routed
Global routing               944 tracks over the adjusted capacity, none
                             short of real tracks
Router violations            0
Flow setup, clk_core at SS   +35.8 ps after detailed routing
Flow hold at FF              +7.6 ps after detailed routing
Hold cells                   3,541, of them 123 before macro inputs
===========================  ================================================

2 Sign-off checks
=================

The checks gave the results below, in the order in which they reported.

===========  ======  ========================================================
Check        Result  Figures
===========  ======  ========================================================
frozen       n/a     the configuration freezes nothing
lock         pass    2 of 2 items passed, 0 s
rebuilt      n/a     no [[rebuilt]] view is listed
antenna      n/a     the kit has no antenna rules
size         pass    2 of 2 items passed, 68 s
placement    pass    4 of 4 items passed, 97 s
structure    pass    7 of 7 items passed, 114 s
design       pass    14 of 14 items passed, 128 s
grid         pass    7 of 7 items passed, 209 s
coverage     pass    3 of 3 items passed, 276 s
bench        pass    18 of 18 items passed, 386 s
crossings    pass    13 of 13 items passed, 524 s
equiv        pass    6 of 6 items passed, 1022 s
macros       pass    11 of 11 items passed, 1384 s
lvs          pass    7 of 7 items passed, 1973 s
rtl          pass    6 of 6 items passed, 2047 s
electrical   pass    19 of 19 items passed, 2358 s
parasitics   pass    3 of 3 items passed, 2363 s
slack        pass    60 of 60 items passed, 2380 s
corners      pass    14 of 14 items passed, 2380 s
power        pass    6 of 6 items passed, 2669 s
gatesim      pass    24 of 24 items passed, 3345 s
ir           pass    2 of 2 items passed, 3501 s
routing      pass    5 of 5 items passed, 4654 s
drc          pass    3 of 3 items passed, 5044 s
mutants      pass    2 of 2 items passed, 6128 s
sdc          error   0 of 1 items passed, 15681 s
exceptions   error   0 of 1 items passed, 15681 s
clocks       error   0 of 1 items passed, 15681 s
constrained  error   0 of 1 items passed, 15681 s
levels       n/a     no macro is a hardened block with a gds and no netlist
goals        pass    3 of 3 items passed, 0 s
faults       n/a     no [[fault]] is listed for this run
record       n/a     10 figures were written to runs/signoff.csv, not
                     compared
===========  ======  ========================================================

The timing audits, which the checks clocks, sdc, constrained and exceptions
read, run once a mode at SS. That of shift ended. That of func stopped at its
time-out of 120 minutes (60 minutes at patience 2), at 04:55, with 2,603 of
its 3,398 port searches done: a whole run searches from each of the 1,709
port bits before and after the exceptions. That of capture started at 04:37
and stopped at its time-out as well, at 06:37, with 2,315 of 3,398 searches
done, beside the CI run of the same commit. The four checks reported an error
once the last audit had ended, 15,681 s into the run, naming the time-out of
the func audit. They therefore have no figure on the routed
layout, and stand in ``tb/pending``. On the placed DEF of the same commit, in
CI's early run (where the bits of a bus are searched once), sdc passed 35 of
35 items, constrained 26 of 26 and exceptions 3 of 3. A scratch session on the
routed layout (func, SS, not committed) took 3.3 to 5.5 s for each port
search, also with the port budgets written without reference pins.
Patience is 5 from the next commit on.

The run ended in its verdict at 06:41 UTC. goals passed (3 of 3), and record
wrote ten figures to ``runs/signoff.csv`` (committed).

.. code-block:: text

   ERROR clocks       0 of 1 items passed, 15681 s
           error run: openroad had not finished after 120 minutes (patience = 3 triples every time-out); see .../timing/func/SS/audit.log
   SIGNOFF FAIL copperhead_sch (not signed off): 24 passed; failed: clocks, sdc, constrained, exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

The mutants check drew the same 50 mutants as in CI of 8d36739 (only line
numbers of ``sch_fetch`` moved). It caught 26 of 30 over all modules (one by a
hang) and 16 of 20 in control logic, against bars of 85% and 70%. Two that
CI of 8d36739 caught survive: class 19's retire strobe held on while its class
number stays on the bus (caught there by test=drr) and the class pointers'
reset value (caught there by test=shaping). A scratch build of the first
(not committed) gave class 3 of channel 4 26,880 bytes against the model's
27,520 in test=drr, inside the DRR bound of one quantum and one burst. The
other survivors are those of CI of 8d36739 (README, open items).

3 Timing
========

Sign-off timed each mode at SS, TT and FF on the extracted layout. The worst
slacks are given below (setup and hold of every path group, ports included).

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +32.0 ps   +25.1 ps
func TT        +163.9 ps  +16.1 ps
func FF        +233.4 ps  +6.6 ps
shift SS       +268.1 ps  +25.1 ps
shift TT       +323.7 ps  +16.1 ps
shift FF       +353.2 ps  +6.6 ps
capture SS     +31.3 ps   +25.1 ps
capture TT     +163.1 ps  +16.1 ps
capture FF     +232.7 ps  +6.6 ps
=============  =========  =========

The electrical check found no slew, capacitance or fanout miss in any mode or
corner. Run 11 had given +27.9 ps of setup and +6.1 ps of hold on the frozen
RTL.

4 Power and drop
================

Sign-off simulated the workload run on the routed netlist without cell
delays, took its activity from 3.4 to 13.3 us, and computed the static drop
from the 120 feed points a rail under the bump pads, with the macro power of
the locked limits. Total power was 123 mW at the power corner.

=========  ==========  ==========  ===========
Rail       Drop        Worst       Limit
=========  ==========  ==========  ===========
VDD        2.59%       18.1 mV     3%
VSS        1.83%       12.8 mV     3%
=========  ==========  ==========  ===========

The worst VDD point is again at the clock leaf buffers beside the register
files on the north edge (x 135 um, y 204 um); it was 15.5 mV there in run 11,
and the new placement puts more leaf buffers at that spot. Power, drop near
the macros and glitch power are estimates, since the macros have no layout
and the activity has no cell delays.

5 Own checks
============

``make signoff`` runs the own checks after the sign-off command. They were
first run on a copy of the same build (the same routed netlist, DEF and
database) while the sign-off command was still running, with ``make -k
scan-sim occ-sim occ-sim-timed clock-check layout-figures reset-xcheck
bench-sweep THREADS=4``, and all passed, as below.

==============  ======  =====================================================
Check           Result  Figures
==============  ======  =====================================================
scan-sim        pass    16 chains of 95 to 2,026 flops, no mismatch
occ-sim         pass    250 trials a scenario, seed 1: two pulses per
                        trigger at each OCC, one clk_scan pulse at the fab
                        switch, no short phase
occ-sim-timed   pass    the same, with the slow-corner SDF of the layout
clock-check     pass    skew 34.5 ps at most, insertion 314.9 ps at most
                        (core, SS), in every mode
layout-figures  pass    6.3% SLVT, utilization 53.2% routed
reset-xcheck    pass    1,458 core samples, no unknown control output
bench-sweep     pass    264 of 264 runs (12 tests, zeros, ones and 20
                        random starts)
==============  ======  =====================================================

.. code-block:: text

   clock check: func     core SS clk_core skew   33.6 ps  insertion  281.3 to  314.9 ps  pass
   clock check: shift    core SS clk_scan skew   32.7 ps  insertion  263.8 to  296.5 ps  pass
   clock check: shift    fab  SS clk_scan skew   12.1 ps  insertion  275.0 to  287.1 ps  pass
   clock check: capture  core SS clk_core skew   34.5 ps  insertion  280.4 to  314.9 ps  pass

In the run itself the own checks followed the verdict, and each passed again
with the same figures (scan flush, both OCC runs, clock check in every mode,
6.3% SLVT, reset run, and the sweep with 264 of 264 runs). ``make signoff``
ended after 283 minutes with exit 2, from the sign-off command's FAIL alone.

6 Open and unchecked
====================

Hold at FF has 6.6 ps of margin in every mode. Paths through the macros,
their power and the drop beside them rest on typical-only views with no
layout, and are estimates. Eight mutants survive the bench (section 2).
