.. ==========================================================================
.. eco1_checks.rst: own checks and part of sign-off of release 1.1
.. ==========================================================================

=====================================================
Run 24: checks of release 1.1's layout (run 23)
=====================================================

1 What was run
==============

On the layout of run 23 (attempt 6), from the repository root:

.. code-block:: text

   make -k scan-sim occ-sim occ-sim-timed clock-check layout-figures THREADS=4 \
     SCAN_NETLIST=build/eco1/layout/final.v SCAN_CHAINS=build/eco1/layout/layout.log ...
   make views VIEW_LAYOUT=build/eco1/layout/final VIEWS=build/eco1/views
   make eco1-abstract
   signoff run signoff/copperhead_sch_eco1.toml --only frozen,equiv,rtl,slack,electrical -j 5

These are the targets of ``make eco1-layout-checks`` with the same
variables, run without its dependency on the layout stamp. The scan flush
was also run once with 1.0's chain lengths, where it must fail. The bench
sweep from 5 random starts, the four-state reset run and the listed miss
ran on the patched copy (``make eco1-bench-sweep STARTS=5``, ``make
eco1-reset-xcheck``, ``make eco1-listed-misses``).

2 Results
=========

The table gives each check with its figure.

==============================  ================================================  ======
Check                           Result                                            Pass
==============================  ================================================  ======
Scan flush, 16 chains           95 to 2,090 flops, chain 6 with the 64 new ones,  yes
                                no mismatch
Scan flush with 1.0's lengths   chain 6 flushed as 2,026 flops: 127 mismatches    fails,
                                of 257 bits                                       as it
                                                                                  must
OCC pulses, zero delay          two pulses a trigger, no runt, 250 trials         yes
OCC pulses, SS delays           two pulses a trigger, no runt, 250 trials (high   yes
                                at least 0.553 ns for clk_core)
Clock check, every mode         skew at most 39.3 ps, insertion at most 311.8     yes
                                ps (clk_core at SS), in func, shift and capture
                                at SS and FF
Layout figures                  SLVT 11.7% of 163,412 logic cells, utilization    yes
                                53.3% routed
Abstract against 1.0's          1,711 pins and the outline equal (the file is     yes
                                equal byte for byte); a copy with one pin moved
                                fails
Four-state reset run            1,458 core samples, no unknown control output     yes
Bench sweep, 5 random starts    84 of 84 runs                                     yes
Listed miss fab_reset_read      still fails: register 000 reads 00001234          yes
Sign-off frozen                 ports, pins, pin order, outline, placement: no    yes
                                change; the 472 removed cells excused; 2,375
                                cells added, 472 removed, none resized or
                                moved, 6,616 nets routed again
Sign-off equiv, rtl             ports, outputs, clocks, resets and macro inputs   no
                                equal; the next states of the 16 new flops
                                buffer_waiting reported different, with no
                                counterexample written
Own SAT proof of final.v        all 28,819 sinks equal to 1.1's synthesis         yes
make eco1-equiv (eqcheck)       inconclusive at its 1,200 s budget: no relation   no
                                between the registers found, no point compared
Sign-off timing, 9 sessions     setup at SS -125.5 ps in func and capture          no
                                (``beat_queue`` to the pending flags), +266.3 ps
                                in shift; hold at FF +3.7 ps in every mode; the
                                slack and electrical verdicts had not been
                                printed when recorded
==============================  ================================================  ======

The two equivalence results disagree on the 16 waiting flags of the row
buffers, and the cause was not found. The own proof reads the final
netlist that the layout step writes, and sign-off reads the DEF. Until the
difference is explained, the layout counts as not proved equivalent.

3 Not run
=========

The views read-back (``make eco1-views-check``), the bench sweep from 20
starts, and the rest of sign-off (gate-level runs, coverage, crossings,
placement and routing checks, power and drop, DRC, LVS, the timing audits,
rebuilt views and faults) were not run on 1.1, since its setup miss keeps
it from a whole run with the release bars.
