.. ==========================================================================
.. occ_sim.rst: gate-level OCC pulse check on the routed netlist
.. ==========================================================================

=============================================
Run 8: OCC pulse check on the routed netlist
=============================================

1 What ran
==========

Both OCCs and the fab clock switch were simulated in the routed netlist of
run 5 (RTL 942000d, commit 5965742, built by ``make route THREADS=4``). The
bench drives the tester sequence of the specification, section 9.4, and
records every edge of the four clocks, ``test_mode``, ``scan_en``, the three
switch outputs and one flop clock pin behind each switch. A checker then
counts and measures the pulses. Two runs were made, as listed below.

========================  =====================================================
Run                       Setting
========================  =====================================================
``make occ-sim``          zero delay, two-state from a random start, the cell
                          models of the scan flush (Liberty functions, and the
                          project's own clock gate model for every ICG size
                          and flavor)
``make occ-sim-timed``    the kit's Verilog cell models, with the RVT model
(``THREADS=2``)           under the LVT and SLVT names, four-state from an
                          unknown start, and the slow-corner SDF of the
                          extracted layout (late delays), timing checks off
========================  =====================================================

The SDF matched all 157,578 instances and applied every one of the 3,490,582
cell delays and 526,619 of the 527,474 wire delays. The router's timer left
out 2,688 arcs that start at an output pin and gave 2,032 arcs of tie cells,
sets and resets a delay of zero, none of them on an OCC or switch path. Both
runs used seed 1 and 250 trials (``OCC_SEED`` and ``OCC_TRIALS``). The
zero-delay run took 35 s and 2.9 GB on two threads, compile included, and the
timed run took 635 s and 3.7 GB, extraction and SDF included. The zero-delay
run was repeated with seeds 2 and 3.

2 Trials
========

A trial first shifts the phase of each source clock by lengthening one low
phase by a random amount below its period. It then runs the sequence below,
with every wait drawn anew. ``clk_scan`` pulses are 5 ns high and 5 ns low.

====  ==========================================  ================================
Step  Action                                      Drawn
====  ==========================================  ================================
1     func, resets asserted                       15 to 30 ns
2     raise ``test_mode`` and ``scan_en``,        wait 12.5 ns plus 0 to 5 ns
      release the resets
3     shift                                       1 to 3 bits
4     lower ``scan_en``                           0.1 to 5 ns after the last fall
                                                  of ``clk_scan``
5     one ``clk_scan`` pulse                      10 ns plus 0 to 3 ns after step 4
6     raise ``scan_en``                           0.1 to 5 ns after the pulse,
                                                  wait 12.5 ns plus 0 to 5 ns
7     shift, then steps 4 to 7 again, three       0 to 2 bits (1 to 2 after the
      captures in all                             last capture)
8     lower ``test_mode`` and ``scan_en``         0.1 to 5 ns after the last fall
                                                  of ``clk_scan``
9     func, assert the resets after the wait      12.5 ns plus 0 to 5 ns, then
                                                  15 to 25 ns
====  ==========================================  ================================

Each clock reaches a switch output through its own path, and the checker
learns the rise and fall delay of each path from the record (all zero without
timing). Every pulse must start on a rising edge of the source or of
``clk_scan`` and end on the next falling edge of the same clock, each shifted
by its path delay, so that no high phase is shorter than that of its clock.
A low phase between pulses of one clock must be as long as the clock's low
phase, and one between pulses of different clocks (the held-low time between
modes) at least half a source period, both as the path delays skew them. Each
trial is cut into four scenarios, checked at each switch output as the
following table gives.

=========  ======================  ============================================
Scenario   Window                  Further checks
=========  ======================  ============================================
entry      trial start to the      every source cycle in func passes, source
           first ``scan_en`` fall  pulses after ``test_mode`` rises are the
                                   first cycles within three source periods,
                                   every shift pulse passes
capture    first ``scan_en`` fall  OCC: exactly two source pulses one period
           to the second           apart, both ended before the tester's
                                   ``clk_scan`` pulse, no ``clk_scan`` pulse
                                   until ``scan_en`` rises. Fab switch: exactly
                                   one ``clk_scan`` pulse and no ``clk_fab``
                                   pulse. Then every shift pulse passes
repeat     second and third        as capture, the third ending at its
           captures                ``scan_en`` rise
exit       last ``scan_en`` rise   every shift pulse passes, no source pulse
           to the next trial       before ``test_mode`` falls, the source
                                   returns within five source periods and then
                                   passes every cycle
=========  ======================  ============================================

The flop clock pin behind each switch (the first stage of its reset
synchronizer) must show the same edges as the switch output, shifted by the
tree's delay.

3 Results
=========

Every check passed in both runs, and in the zero-delay runs of seeds 2 and 3.
Each switch had 250 entry, 250 capture, 500 repeat and 250 exit windows in
each run. The figures of seed 1 are given below. Capture times are counted
from the fall of ``scan_en`` at its port to the clock edges at their ports,
in source cycles.

======  ======  ==============================================================
Switch  Run     Figures
======  ======  ==============================================================
core    zero    2 pulses per trigger, 1.111 ns apart, first at 5.00 to 6.00
                cycles, ended by 7.50 cycles (8.332 ns). Phases 0.5555 ns.
                2 source pulses after ``test_mode`` rises. Return 3.00 to
                3.99 cycles after ``test_mode`` falls
core    SDF     2 pulses per trigger, first at 4.61 to 5.61 cycles, ended by
                7.11 cycles (7.903 ns). High 0.5662 ns, low 0.5448 ns or
                more. 1 to 2 source pulses after ``test_mode`` rises. Return
                2.62 to 3.61 cycles. Paths 138/148 ps from ``clk_core``,
                24/23 ps from ``clk_scan``, tree 329/342 ps (rise/fall)
mem     zero    2 pulses per trigger, 1.000 ns apart, first at 5.00 to 6.00
                cycles, ended by 7.50 cycles (7.499 ns). Phases 0.500 ns.
                Return 3.00 to 4.00 cycles
mem     SDF     2 pulses per trigger, first at 4.64 to 5.64 cycles, ended by
                7.14 cycles (7.138 ns). High 0.5060 ns, low 0.4940 ns or
                more. Return 2.65 to 3.63 cycles. Paths 169/175 ps from
                ``clk_mem``, 54/53 ps from ``clk_scan``, tree 225/239 ps
fab     zero    1 ``clk_scan`` pulse per capture, none of ``clk_fab``. Phases
                1.25 ns or more. Return 3.01 to 4.00 cycles
fab     SDF     as zero delay. High 1.2540 ns, low 1.2460 ns or more. Return
                2.96 to 3.95 cycles. Paths 88/92 ps from ``clk_fab``, 11/10 ps
                from ``clk_scan``, tree 81/91 ps
======  ======  ==============================================================

The capture ends well inside the tester's wait of 10.0 ns, and the
specification's bound of nine source cycles holds with 1.5 cycles to spare.
With delays, the phases at the core output differ from the source's by
about 11 ps, the difference of the rise and fall delays of its path. The summary
lines of the core OCC in the timed run read as follows.

.. code-block:: text

   occ sim: core entry    250 windows    0 failed  high >= 0.5662 ns  low >= 0.5448 ns  func cycles 4983, source pulses after test_mode 1 to 2, clk_scan pulses 489  pass
   occ sim: core capture  250 windows    0 failed  high >= 0.5662 ns  low >= 0.5448 ns  pulses 2 to 2, first at 4.62 to 5.61 cycles, end by 7.11 cycles (7.903 ns), clk_scan pulses 246  pass
   occ sim: core repeat   500 windows    0 failed  high >= 0.5662 ns  low >= 0.5448 ns  pulses 2 to 2, first at 4.61 to 5.61 cycles, end by 7.11 cycles (7.903 ns), clk_scan pulses 262  pass
   occ sim: core exit     250 windows    0 failed  high >= 0.5662 ns  low >= 0.5448 ns  return 2.62 to 3.61 cycles, cycles after return 7172, clk_scan pulses 381  pass
   occ sim: core flop clock pin 30874 edges, 0 differ from the switch output (tree 329/342 ps)  pass
   occ sim: core path to switch output rise/fall: source 138/148 ps, clk_scan 24/23 ps
   occ sim: core phase shifts drawn 0.008 to 1.109 ns, tester edges at 0.001 to 0.997 of the source period
   occ sim: seed 1, 250 trials, 0 failed
   OCC SIM PASS

The tester edges met every source clock across its whole period (0.000 to
1.000 of the period at each switch, over the three seeds).

4 Bad inputs
============

The check was run on two copies of the netlist, each with one change, made
and run as below (seed 1).

.. code-block:: text

   python3 tests/occ_sim/bad_netlist.py build/flow/layout/route.v build/occ_bad
   make occ-sim OCC_NETLIST=build/occ_bad/gate_open.v OCC_DIR=build/occ_bad/gate_open
   make occ-sim OCC_NETLIST=build/occ_bad/raw_select.v OCC_DIR=build/occ_bad/raw_select

The results are given below.

=============================  ================================================
Change                         Result
=============================  ================================================
core OCC clock gate held       make exit 2. core capture failed in 250 of 250
open, its test enable tied     windows and repeat in 500 of 500, with 16 to 25
high                           pulses per trigger, and exit in 250 of 250
mem OCC source select taken    make exit 2. mem entry failed in 120 of 250
from ``test_mode`` through an  windows with runt high phases down to
inverter, not from its flop    0.0049 ns, and every capture with 0 pulses
=============================  ================================================

Their first failure lines read as follows.

.. code-block:: text

   occ sim: core capture trial 0 at 103.484 ns: 20 source pulses after scan_en fell, 2 wanted
   occ sim: mem entry trial 0 at 50.000 ns: pulse at 74.1279 ns: runt high phase 0.1040 ns

The second copy was also run with timing, with the SDF of the good layout,
which leaves the added inverter without delay.

.. code-block:: text

   make occ-sim-timed THREADS=2 OCC_NETLIST=build/occ_bad/raw_select.v OCC_TIMED_DIR=build/occ_bad/raw_select_timed

It failed with make exit 2. mem entry failed in 148 of 250 windows, with
runt high phases down to 0.0284 ns, or with the pulse swallowed where
``test_mode`` rose within the path delay after a source edge, and every
capture had 0 pulses. Two of its lines read as follows.

.. code-block:: text

   occ sim: mem entry trial 0 at 50.000 ns: 1 source cycles missing in func, first at 74.128 ns
   occ sim: mem entry trial 3 at 794.712 ns: pulse at 822.6232 ns: runt high phase 0.2526 ns

Copies of the good edge records of both runs with one extra 0.1 ns pulse at
a switch output failed with ``rises with no clock edge`` and ``runt low
phase 0.1500 ns before it``, which exercises the low-phase check that neither
netlist change reached.

5 Not checked
=============

The timed run uses late delays of the slow corner alone, and no fast corner
or early delays. Its cell models are the kit's RVT models at the typical
corner under every flavor's name, with the SDF's delays in place of theirs.
Timing checks were off, so a setup or hold miss at the OCC flops would not
show. The zero-delay run can show only the runts that logic alone makes,
from the asynchronous ``test_mode``, ``scan_en`` and ``clk_scan``. In it, a
change that is undone within one time step shows only where the simulator
wakes the recording process for it, and is then reported as a zero-width
phase. Both runs ignore the first 50 ns after power-up, and the zero-delay
runs start from one random two-state power-up (seed 1). The tester sequence
is always kept, so a tester that raises ``clk_scan`` around a ``scan_en``
edge was not tried.
