.. ==========================================================================
.. release_1_0.rst: release run of release 1.0
.. ==========================================================================

==============================================================
Run 19: release 1.0, whole sign-off of commit 3c29800
==============================================================

1 What ran
==========

Run 19 is ``make signoff THREADS=8 SIGNOFF_JOBS=10 SIGNOFF_FLAGS=--release``
on a clean clone of commit 3c29800, with an empty HOME, started at 14:24 UTC
with no other run on the machine. Two analyses on the RTL bench (runs 20
and 21) ran beside it at the lowest priority, on at most four cores, from
14:35 to 14:55 and from 16:20 to 16:50 UTC, and used no layout. Commit 3c29800 holds the RTL of d7ea47b and
the flow, constraints, bench and views of run 18; it changed the
integration notes only. ``--release`` applies the release bars, under which
an open item fails. No ``--record`` was given, so the check ``record``
compared the run's figures with those that run 18 wrote to
``runs/signoff.csv``.

The flow from synthesis to GDS rebuilt the layout of run 18: the routed DEF
and the DEF after the ECO stage have the same checksums as those of run 18
(``a3e1240c`` after the ECO stage). ``make views`` built every hand-off view
from that database, and the check ``rebuilt`` proved the committed abstract
and timing models equal to them.

===========================  ================================================
Figure                       Value
===========================  ================================================
Synthesized standard cells   137,527, 10.1% SLVT (and nine macros)
Routed logic cells           161,509, 11.8% SLVT (limit 35%)
Core, die                    330.91 x 206.82 um, 335.23 x 211.14 um
Die area                     70,780 um2 (goal 70,450 to 71,100)
Utilization                  52.2% placed, 53.0% routed
Global routing               176 tracks over the adjusted capacity
Router violations            0
===========================  ================================================

2 Sign-off checks
=================

The checks gave the results below, in the order in which they reported.

===========  ======  ========================================================
Check        Result  Figures
===========  ======  ========================================================
frozen       n/a     the configuration freezes nothing
lock         pass    2 of 2 items passed, 0 s
rebuilt      pass    3 of 3 items passed, 5 s
antenna      n/a     the kit has no antenna rules
size         pass    2 of 2 items passed, 77 s
placement    pass    4 of 4 items passed, 98 s
structure    pass    7 of 7 items passed, 125 s
bench        pass    18 of 18 items passed, 145 s
design       pass    14 of 14 items passed, 149 s
grid         pass    7 of 7 items passed, 170 s
equiv        pass    6 of 6 items passed, 439 s
coverage     pass    3 of 3 items passed, 537 s
crossings    pass    13 of 13 items passed, 560 s
rtl          pass    6 of 6 items passed, 1325 s
lvs          pass    7 of 7 items passed, 1647 s
macros       pass    11 of 11 items passed, 1831 s
gatesim      pass    24 of 24 items passed, 1889 s
power        pass    6 of 6 items passed, 2480 s
parasitics   pass    3 of 3 items passed, 2583 s
electrical   pass    19 of 19 items passed, 2584 s
slack        pass    60 of 60 items passed, 2598 s
corners      pass    14 of 14 items passed, 2598 s
drc          pass    3 of 3 items passed, 2818 s
ir           pass    2 of 2 items passed, 2893 s
mutants      pass    2 of 2 items passed, 2994 s
routing      pass    5 of 5 items passed, 9860 s
exceptions   pass    3 of 3 items passed, 12471 s
clocks       pass    27 of 27 items passed, 12472 s
constrained  pass    26 of 26 items passed, 12473 s
sdc          pass    35 of 35 items passed, 12476 s
levels       n/a     no macro is a hardened block with a gds and no netlist
goals        pass    5 of 5 items passed, 0 s
faults       n/a     no [[fault]] is listed for this run
record       pass    16 of 16 items passed, 0 s
===========  ======  ========================================================

The sign-off command ended in its verdict at 18:03 UTC, 3 hours and 39
minutes after the start, and ``make signoff`` ended with exit 0. Under the
release bars nothing was open and no pending row stands. The check
``record`` compared 16 figures with ``runs/signoff.csv`` and passed. Of the
120 figures of the report, every one equals that of run 18 except the
simulator's run time of the RTL. The notes of the checks are those of run
18: equivalence was proved with scan_en at 0 and without the scan outputs,
LVS traced the GDS's metal and vias to the cells' pins with the macros as
black boxes, the deck ran on 150 of the die's 748 windows, and the three
reset inputs are bounded by set_max_delay alone.

.. code-block:: text

   PASS  sdc          35 of 35 items passed, 12476 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       16 of 16 items passed, 0 s
   SIGNOFF PASS copperhead_sch: 30 passed; not applicable: frozen, antenna, levels, faults

3 Timing, power and drop
========================

The worst slacks are those of run 18, given below for each mode at SS and
FF (setup and hold of every path group, ports included).

=============  =========  =========
Mode, corner   Setup      Hold
=============  =========  =========
func SS        +40.5 ps   +30.5 ps
func FF        +243.4 ps  +14.0 ps
shift SS       +266.3 ps  +30.5 ps
shift FF       +351.5 ps  +14.0 ps
capture SS     +39.8 ps   +30.5 ps
capture FF     +242.8 ps  +14.0 ps
=============  =========  =========

The nine timing sessions ended by 15:17 UTC. The audits at SS then ran side
by side on one core each: shift for 108 minutes, func for 157 and capture
for 164, within their limit of 300 minutes at patience 5. The clocks check
gave a port skew of 11.5 ps and a clock slew of 44.0 ps. Total power was
124.0 mW, 65.3 mW of it in the macros, and the static drop was 2.29% on VDD
and 2.36% on VSS (16.5 mV) against 3%.

4 Views and own checks
======================

``make views`` took 4 minutes. The abstract and both timing models that it
built equal the committed ones byte for byte, and ``rebuilt`` passed.
``make signoff`` ran the own checks beside the sign-off command, and each
passed.

==============  ======  =====================================================
Check           Result  Figures
==============  ======  =====================================================
scan-sim        pass    16 chains of 95 to 2,026 flops, no mismatch
occ-sim         pass    two pulses per trigger at each OCC, one clk_scan
                        pulse at the fab switch, no short phase
occ-sim-timed   pass    the same, with the slow-corner SDF of the layout
clock-check     pass    skew 39.3 ps at most, insertion 311.5 ps at most
                        (core, SS), in every mode
layout-figures  pass    11.8% SLVT, utilization 53.0% routed
reset-xcheck    pass    1,458 core samples, no unknown control output
bench-sweep     pass    264 of 264 runs
views-check     pass    every view present and read back, GDS 335.232 x
                        211.140 um with 1,711 pin labels, port arcs within
                        0.73 ps, instance counts and slacks as the layout
==============  ======  =====================================================

5 Open and unchecked
====================

Release 1.0 carries one known deviation from the specification, found by
run 20 after this run started: the RTL does not give up a row buffer held
for a channel without credit or channel tokens (specification, section
6.5). Sign-off does not judge it, and no bench run fails on it. Paths
through the macros, their power and the drop beside them rest on
typical-only views with no layout, and are estimates. The deck ran on a
sample of the die's windows.
