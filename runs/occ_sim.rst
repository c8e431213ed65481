.. ==========================================================================
.. occ_sim.rst: gate-level OCC pulse check on the routed netlist
.. ==========================================================================

=========================================
OCC pulse check on the routed netlist
=========================================

1 What ran
==========

``make occ-sim`` simulated the routed netlist of run 5 (RTL 942000d, commit
5965742, built by ``make route THREADS=4``) with the cell models that the scan
flush uses: the Liberty functions of every cell, the project's own clock gate
model for every ICG size and flavor, and the two macro models. The run is
zero delay, two-state from a random start. No SDF was annotated, because the
Liberty models carry no timing paths and the kit's Verilog models cover only
the RVT flavor at one corner, while the netlist mixes three flavors.

The bench drives the tester sequence of the specification, section 9.4, and
records every edge of the four clocks, ``test_mode``, ``scan_en``, the three
switch outputs and one flop clock pin behind each switch. A checker then
counts and measures the pulses. The command, with its defaults, is given
below.

.. code-block:: text

   make occ-sim OCC_SEED=1 OCC_TRIALS=250

The run took 35 s and 2.9 GB on two threads, compile included. Seeds 2 and 3
were run in the same way.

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

Each trial is cut into four scenarios, checked at each switch output as the
following table gives. Every pulse of every scenario must start on a rising
edge of the source or of ``clk_scan`` and end on the next falling edge of the
same clock, so that no high phase is shorter or longer than half its period.
A low phase between pulses of one clock must be at least half that period. A
low phase between pulses of different clocks (the held-low time between
modes) must be at least half the source period.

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
synchronizer) must show the same edges as the switch output.

3 Results
=========

Every check passed for seeds 1, 2 and 3, 250 trials each. The figures of
seed 1 are given below, with the number of windows of each scenario, all of
which passed. Capture delays are counted from the fall of ``scan_en`` in
source cycles.

======  =======  =======  ======  ================================================
Switch  Entry    Capture  Repeat  Figures
======  =======  =======  ======  ================================================
core    250      250      500     2 pulses per trigger, 1.111 ns apart, first at
                                  5.00 to 6.00 cycles, ended by 7.50 cycles
                                  (8.332 ns). Phases 0.5555 ns or more. 2 source
                                  pulses after ``test_mode`` rises. Return 3.00
                                  to 3.99 cycles after ``test_mode`` falls
mem     250      250      500     2 pulses per trigger, 1.000 ns apart, first at
                                  5.00 to 6.00 cycles, ended by 7.50 cycles
                                  (7.499 ns). Phases 0.500 ns or more. Return
                                  3.00 to 4.00 cycles
fab     250      250      500     1 ``clk_scan`` pulse per capture, none of
                                  ``clk_fab``. Phases 1.25 ns or more. Return
                                  3.01 to 4.00 cycles
======  =======  =======  ======  ================================================

The exit scenario had 250 windows at each switch, all passed. The capture
ends well inside the tester's wait of 10.0 ns, and the specification's bound
of nine source cycles holds with 1.5 cycles to spare. The summary lines of
the core OCC read as follows.

.. code-block:: text

   occ sim: core entry    250 windows    0 failed  high >= 0.5555 ns  low >= 0.5555 ns  func cycles 4983, source pulses after test_mode 2 to 2, clk_scan pulses 489  pass
   occ sim: core capture  250 windows    0 failed  high >= 0.5555 ns  low >= 0.5555 ns  pulses 2 to 2, first at 5.01 to 6.00 cycles, end by 7.50 cycles (8.332 ns), clk_scan pulses 246  pass
   occ sim: core repeat   500 windows    0 failed  high >= 0.5555 ns  low >= 0.5555 ns  pulses 2 to 2, first at 5.00 to 6.00 cycles, end by 7.50 cycles (8.331 ns), clk_scan pulses 262  pass
   occ sim: core exit     250 windows    0 failed  high >= 0.5555 ns  low >= 0.5555 ns  return 3.00 to 3.99 cycles, cycles after return 7086, clk_scan pulses 381  pass
   occ sim: core flop clock pin 30896 edges, 0 differ from the switch output  pass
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
   occ sim: mem entry trial 0 at 50.000 ns: pulse at 74.128 ns: runt high phase 0.104 ns

A copy of the good edge record with one extra 0.1 ns pulse at the core
output failed with ``runt low phase 0.150 ns before it`` and ``rises with
no clock edge``, which exercises the low-phase check that neither netlist
change reached.

5 Not checked
=============

The run has no cell or wire delays, so it cannot show a runt that comes from
skew between the gate, the select flop and the switch, nor the switch's own
duty-cycle distortion. Its runts are those that logic alone can make, from
the asynchronous ``test_mode``, ``scan_en`` and ``clk_scan``. A change that
is undone within one time step shows only where the simulator wakes the
recording process for it, and is then reported as a zero-width phase. The
run starts from one random two-state power-up (seed 1) and ignores the first
50 ns. The tester sequence is always kept, so a tester that raises
``clk_scan`` around a ``scan_en`` edge was not tried.
