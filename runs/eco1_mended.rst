.. ==========================================================================
.. eco1_mended.rst: sign-off checks of 1.1's layout with escaped names
.. ==========================================================================

============================================================
Run 27: the layout of 1.1 with the new cells' names escaped
============================================================

1 What ran
==========

``eco/layout.tcl`` of commit a321527 escapes the brackets of the new cells'
names. ``make eco1-gds THREADS=4`` rebuilt 1.1's layout from it in the
repository's build, and gave the figures of attempt 11 of run 25 in every
mode (setup at SS -42.7 ps in func and -42.8 ps in capture, hold at FF
+14.5 ps, no start cell moved). ``make eco1-views`` and ``make
eco1-views-check`` then built and read back its views, and sign-off ran
the checks that run 26 failed or did not report, in a run of their own:
``signoff run signoff/copperhead_sch_eco1.toml --only
parasitics,electrical,ir,power,slack,clocks,routing,frozen,equiv,goals,faults``.
This is not a release run, so pending rows stand as open.

2 Results
=========

The views of the mended layout equal the committed ones (abstract and both
timing models, byte for byte), and the project's read-back passes: hold of
clk_core is 33.20 ps at SS from the DEF and from the views' netlist in
func, shift and capture.

=============  ======  =====================================================
Check          Status  Result
=============  ======  =====================================================
equiv          pass    6 of 6 items
frozen         pass    489 removed cells excused
parasitics     pass    3 of 3 items: every loaded net has its parasitics
electrical     fail    slew over 0.32 ns at 38 scan-enable pins at SS (worst
                       0.622 ns at the new ``channel_stalled`` flops), 20
                       at FF, in every mode
slack          open    setup at SS -31.1 ps in func and capture, 118 of
                       58,448 endpoints (pending row)
power         pass    6 of 6 items
ir            pass    2 of 2 items (static, 120 supply points a rail)
clocks        --      not reported: the run was stopped at 09:53 UTC, with
                      the timing audits about two hours from their end
routing       --      not reported, as clocks
goals         --      not reported, as clocks
faults        --      not reported, as clocks
=============  ======  =====================================================

With complete parasitics the slew misses sit at the new flops' scan-enable
pins. Each mode's constraints hold ``scan_en`` constant, so the flow's
repair never checks the slew of the scan-enable nets, and the new flops
took the scan-enable net of their nearest fetch flop. ``eco/repair.tcl``
now repairs with ``scan_en`` free before each round's timing repair.

3 Run 28: scan-enable nets repaired
===================================

``make eco1-gds THREADS=8`` with that repair (attempt 13) gave setup at SS
of -47.3 ps in func and -47.4 ps in capture in the flow's timing, hold at
FF +14.5 ps, and no start cell moved. The scan-enable net of the new
``channel_stalled`` flops, 37 loads in attempt 12, was split by the
repair. Sign-off's ``parasitics``, ``electrical`` and ``slack`` checks then
ran on it in a run of their own (``--only parasitics,electrical,slack``).

=============  ======  =====================================================
Check          Status  Result
=============  ======  =====================================================
parasitics     pass    3 of 3 items
electrical     pass    19 of 19 items: no slew, capacitance or fanout miss
                       in any mode at any corner
slack          open    setup at SS -35.9 ps in func and capture, 106 of
                       58,448 endpoints missing by 1.181 ns in all; hold at
                       FF +14.2 ps (pending row)
=============  ======  =====================================================

Routing, goals, faults and frozen of this layout ran in a further run of
their own (run 29, section 4).

4 Run 29: routing, goals, faults and frozen
===========================================

Run 29 is ``signoff run signoff/copperhead_sch_eco1.toml --only
routing,goals,faults,frozen`` on the layout of run 28.

=============  ======  =====================================================
Check          Status  Result
=============  ======  =====================================================
frozen         pass    489 removed cells excused; 2,625 added, none moved
                       or resized, 7,432 nets routed again
routing        pass    5 of 5 items
faults         pass    2 of 2: the shaped loss fails test=credits,in_flight
                       (1,847 shaped grants against 1,877 unshaped, under
                       99%), and the give-up clash fails test=drr,grant_order
                       at the scoreboard
goals          error   the five frozen goals pass (cells moved 0 of 0,
                       removed 489 of 500, added 2,625 of 2,750, resized 0
                       of 100, nets rerouted 7,432 of 7,550); the goals on
                       the grant rate, macro area and die area have no
                       figure in a run without the checks that measure them
=============  ======  =====================================================

5 Own layout checks of run 28's layout
======================================

``make eco1-layout-checks THREADS=4`` ran on the layout of run 28 after
run 29. The scan flush passes through all 16 chains (chain 7 with 2,162
flops, no mismatch), the OCC pulses pass in zero delay and with the
layout's delays, the clock check passes in every mode (skew at most 38.9
ps, insertion at most 311.6 ps at SS), and SLVT is 11.8% of 163,645 logic
cells at 53.4% utilization. CI of commit ff57c14 passed in 20.4 minutes
from a clean clone with an empty HOME, with nothing else on the machine.
