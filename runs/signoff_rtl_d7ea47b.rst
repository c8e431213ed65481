.. ==========================================================================
.. signoff_rtl_d7ea47b.rst: whole sign-off on the 52% outline
.. ==========================================================================

==============================================================
Run 18: whole sign-off of commit 51e83b5 (RTL d7ea47b)
==============================================================

1 What ran
==========

Run 18 is ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--record``
on a clean clone of commit 51e83b5, with an empty HOME, started with no
other run on the machine (a CI run of commit 6052734, which changed run
records only, ran beside its timing audits at the lowest priority from 11:48
to 12:04 UTC): the RTL with the row-buffer age limit of run 14, the bench with
the four new tests and the sweep cases, the outline at 52% and the ECO
stage of run 15, the committed views, and no pending row. It started at
10:12 UTC. The flow from synthesis to GDS took 8 minutes, and its routed
DEF is the same file as that of the flow of run 15 on commit fc7ea48 (same
checksum), built at another thread count. The views took 4 minutes and
equalled the committed ones byte for byte.

===========================  ================================================
Figure                       Value
===========================  ================================================
Synthesized standard cells   137,527, 10.1% SLVT (and nine macros)
Routed logic cells           161,509, 11.8% SLVT (limit 35%)
Core, die                    330.91 x 206.82 um, 335.23 x 211.14 um
Die area                     70,780 um2 (goal 70,450 to 71,100)
Utilization                  52.2% placed, 53.0% routed
Global routing               176 tracks over the adjusted capacity
Router violations            0, also after each ECO round
Flow setup, SS               +57.9 ps after routing, +56.9 ps after the ECO
                             stage (func)
Flow hold, FF                +7.2 ps after routing, +14.2 ps after the ECO
                             stage
ECO stage                    1,471 cells added in func and 399 in shift,
                             capture unchanged
===========================  ================================================

2 Sign-off checks
=================

The checks gave the results below, in the order in which they reported.

===========  ======  ========================================================
Check        Result  Figures
===========  ======  ========================================================
frozen       n/a     the configuration freezes nothing
lock         pass    2 of 2 items passed, 0 s
rebuilt      pass    3 of 3 items passed, 4 s
antenna      n/a     the kit has no antenna rules
size         pass    2 of 2 items passed, 79 s
placement    pass    4 of 4 items passed, 90 s
bench        pass    18 of 18 items passed, 127 s
structure    pass    7 of 7 items passed, 128 s
design       pass    14 of 14 items passed, 138 s
grid         pass    7 of 7 items passed, 149 s
macros       pass    11 of 11 items passed, 365 s
equiv        pass    6 of 6 items passed, 464 s
crossings    pass    13 of 13 items passed, 510 s
coverage     pass    3 of 3 items passed, 554 s
rtl          pass    6 of 6 items passed, 1180 s
lvs          pass    7 of 7 items passed, 1762 s
gatesim      pass    24 of 24 items passed, 2016 s
power        pass    6 of 6 items passed, 2326 s
parasitics   pass    3 of 3 items passed, 2694 s
electrical   pass    19 of 19 items passed, 2694 s
ir           pass    2 of 2 items passed, 2704 s
slack        pass    60 of 60 items passed, 2714 s
corners      pass    14 of 14 items passed, 2715 s
drc          pass    3 of 3 items passed, 2749 s
mutants      pass    2 of 2 items passed, 2949 s
routing      pass    5 of 5 items passed, 9378 s
exceptions   pass    3 of 3 items passed, 11898 s
clocks       pass    27 of 27 items passed, 11900 s
constrained  pass    26 of 26 items passed, 11900 s
sdc          pass    35 of 35 items passed, 11902 s
levels       n/a     no macro is a hardened block with a gds and no netlist
goals        pass    5 of 5 items passed, 0 s
faults       n/a     no [[fault]] is listed for this run
record       n/a     14 figures were written to runs/signoff.csv, not
                     compared
===========  ======  ========================================================

The sign-off command ended in its verdict at 13:40 UTC, 3 hours and 28
minutes after the start, and ``make signoff`` ended with exit 0. The notes
of the checks say what they left out: equivalence was proved with scan_en
at 0 and without the scan outputs; LVS traced the GDS's metal and vias to
the cells' pins, since ASAP7 has no LVS deck, with the macros as black boxes;
the deck ran on 150 of the die's 748 windows; routing held nets with a
non-default rule to the LEF's spacing; and the three reset inputs are
bounded by set_max_delay alone, with no port budget. Coverage was 99.8% of
lines and 99.8% of branches, and all 50 mutants were caught. record wrote
fourteen figures to ``runs/signoff.csv`` (committed).

.. code-block:: text

   PASS  clocks       27 of 27 items passed, 11900 s
   PASS  constrained  26 of 26 items passed, 11900 s
   PASS  sdc          35 of 35 items passed, 11902 s
   SIGNOFF PASS copperhead_sch: 29 passed; not applicable: frozen, antenna, levels, faults, record

3 Timing
========

Sign-off timed each mode at SS, TT and FF on the extracted layout. The worst
slacks are given below (setup and hold of every path group, ports
included).

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +40.5 ps   +30.5 ps
func TT        +173.3 ps  +21.7 ps
func FF        +243.4 ps  +14.0 ps
shift SS       +266.3 ps  +30.5 ps
shift TT       +321.9 ps  +21.7 ps
shift FF       +351.5 ps  +14.0 ps
capture SS     +39.8 ps   +30.5 ps
capture TT     +172.6 ps  +21.7 ps
capture FF     +242.8 ps  +14.0 ps
=============  =========  =========

Run 13 had given +31.3 ps of setup and +6.6 ps of hold. The ECO stage took
hold at FF from the +7.2 ps of the routed layout to +14.2 ps in the flow's
timing, and sign-off read +14.0 ps.

The nine timing sessions ran from 10:24 to 11:06 UTC, and the three audits
at SS then ran side by side, each on one core, with only the own checks
beside them for the first half hour. Each searched 3,398 times (3,396 in
shift); the audit of shift ended after 103 minutes, that of func after 147
and that of capture after 154, within their limit of 300 minutes at
patience 5. The clocks check gave a port skew of 11.5 ps and a clock slew of
44.0 ps at typical (limit 60).

4 Power and drop
================

Sign-off computed the static drop from the 120 feed points a rail under the
bump pads, with the activity of the workload run on the routed netlist.
Total power was 124.0 mW at the power corner, 65.3 mW of it in the macros.

=========  ==========  ==========  ==========  ===========
Rail       Run 13      Run 18      Worst       Limit
=========  ==========  ==========  ==========  ===========
VDD        2.59%       2.29%       16.0 mV     3%
VSS        1.83%       2.36%       16.5 mV     3%
=========  ==========  ==========  ==========  ===========

5 Own checks
============

``make signoff`` ran the own checks beside the sign-off command, and each
passed.

==============  ======  =====================================================
Check           Result  Figures
==============  ======  =====================================================
scan-sim        pass    16 chains of 95 to 2,026 flops, no mismatch
occ-sim         pass    250 trials a scenario, seed 1: two pulses per
                        trigger at each OCC, one clk_scan pulse at the fab
                        switch, no short phase
occ-sim-timed   pass    the same, with the slow-corner SDF of the layout
clock-check     pass    skew 39.3 ps at most, insertion 311.5 ps at most
                        (core, SS), in every mode
layout-figures  pass    11.8% SLVT, utilization 53.0% routed
reset-xcheck    pass    1,458 core samples, no unknown control output
bench-sweep     pass    264 of 264 runs (12 runs of 16 tests, zeros, ones,
                        20 random starts and the two listed cases)
views-check     pass    every view present and read back; port arcs and
                        slacks within their tolerances
==============  ======  =====================================================

.. code-block:: text

   clock check: func     core SS clk_core skew   38.5 ps  insertion  273.0 to  311.5 ps  pass
   clock check: shift    core SS clk_scan skew   37.5 ps  insertion  257.8 to  295.3 ps  pass
   clock check: capture  core SS clk_core skew   39.3 ps  insertion  272.2 to  311.5 ps  pass

6 Open and unchecked
====================

Paths through the macros, their power and the drop beside them rest on
typical-only views with no layout, and are estimates. The deck ran on a
sample of the die's windows (section 2).
