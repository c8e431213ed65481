.. ==========================================================================
.. release_1_2.rst: layouts and sign-off of release 1.2
.. ==========================================================================

==============================
Release 1.2: layout and checks
==============================

1 Runs
======

Release 1.1's row-buffer rule was taken into the RTL (commit 0988cd2), and
the block was laid out again from synthesis, so that five mends of the RTL
could go into one netlist. The ECO of 1.1 stays in ``eco/`` and runs at
commit 475c5c4. Each run below is ``make gds`` on eight threads, about eight
minutes from synthesis to GDS. Setup is that of ``clk_core`` at SS after the
flow's ECO stage, hold the worst at FF, both from the flow's own timing
unless the row says sign-off.

===  =======  =============================================  ===========  =======  =======
Run  Commit   RTL                                            Setup        Hold FF  Cells
===  =======  =============================================  ===========  =======  =======
33   0988cd2  release 1.1's, from synthesis                  +32.9 ps     +14.4    140,270
34   329dcf2  with the bridge, slave and notification mends  +10.2 ps     +14.2    141,118
35   69cca58  with all five mends                            +43.9 ps     +14.5    141,122
36   c52da14  the same, every pin in 1.0's place             +17.5 ps     +14.6    141,122
37   3d951e2  the same; whole sign-off with the record       +22.6 ps     +14.4    141,122
38   184983f  with the reach floor counted by class          +15.7 ps     +13.4    140,712
39   16fe97c  the same, each port kept on its one buffer      +18.5 ps     +13.7    140,712
40   28029a1  power and drop of run 39's layout (sign-off)   --           --       --
41   59c9f55  release run of run 39's layout (sign-off)       +20.5 ps     +12.7    140,712
44   22472d4  with the slow-reach mend, from synthesis       +39.5 ps     +14.4    142,795
45   f75c304  release run with the record, refused           --           --       142,795
46   f75c304  whole sign-off with the record, stopped         --           --       142,795
47   6f2f748  whole sign-off with the record (sign-off)       +58.8 ps     +9.5     142,795
48   e0fbbbf  mutants check, bench with the reach judged     --           --       --
49   8ef6a64  mutants check in CI, release wait judged       --           --       --
50   b04f499  release run, release bars (sign-off)           +58.8 ps     +9.5     142,795
===  =======  =============================================  ===========  =======  =======

Cells are the standard cells at synthesis. In run 33, sign-off's slack and
electrical checks alone (``--only clocks,slack,electrical``) passed 60 of 60
and 19 of 19 items. Its clocks check, which waits for the timing audits, was
stopped after 70 minutes with no verdict, so the clock slew at TT of a tree
built by the flow was not judged there.

In run 34 the worst path in func and capture was the gnt_ready input into the
grant FIFO's free count (+10.2 ps in capture), through two hold buffers. Run
35 met setup by 43.9 ps, but ``place_pins`` had moved 1,701 of the 1,709
signal pins within their edges, so its abstract no longer matched release
1.0's, which the chip floorplan holds. It was not kept.

From run 36 the floorplan places every pin from release 1.0's abstract
(``scripts/pin_places.py`` writes ``flow/pin_places.tcl``), and the rebuilt
abstract is byte for byte 1.0's. The ECO stage first left capture at +6.0 ps,
on the read of a state bank into the deficit compare of the queue stage,
since its margin of 5 ps asked for no repair; with the margin at 15 ps that
path is +17.5 ps, and func +29.7 ps. The router ended with no violation,
and global routing with 816 tracks of overflow on 794 gcell edges.

2 The reset bound to the AHB outputs
====================================

The func and capture SDC gave ``rst_fab_n`` a false path to ``ahb_hreadyout``
and ``ahb_hresp``, whose output delay takes the whole 1.0 ns reset budget. A
bound to the outputs of their last gates (kit cells ``u_hreadyout_gate`` and
``u_hresp_gate``) cut every other path at those pins in both timers
(STA-3441, STA-1551), which left the two ports unconstrained. From run 34
``rst_fab_n`` enters each output only at the B pin of its last gate, and the
SDC bounds it there to 1.0 ns, which keeps the ``clk_fab`` paths to the ports
timed. A bound of 2.0 ns to the ports would exceed the specification's
longest maximum delay of 1.0 ns; a sign-off run of that variant was stopped
before its verdict, so it was not judged. The port hold flop first sampled the
pin at its D pin, which the flow found unconstrained, and is now reset by the
pin, as a synchronizer's first stage is.

Run 37 is the whole sign-off of commit 3d951e2 (the layout of run 36) with
the record, from a clean clone, alone on the machine but for the project's
own checks, 175 minutes: SIGNOFF FAIL, 25 checks passed, five failed, four
had nothing to judge. Its setup and hold above are sign-off's. It wrote 13
figures into ``runs/signoff.csv``, but not the power, whose check did not
run. The clock slew at TT, which failed release 1.1, passes (clocks, 27 of
27 items). The table gives the five failures and what was done.

============  ===================================================  ==============================
Check         Failure                                              Done since
============  ===================================================  ==============================
gatesim       credits,in_flight from seed 3 on both netlists:      floor of the reach cut counted
              1,854 grants shaped against 1,878 (98.72%)           by class (run 38); 0 of 40
                                                                   RTL starts miss
crossings     the AHB port hold is a one-stage release of          own entry with its reason;
              ``rst_fab_n`` feeding logic, which the reset         ``--only crossings`` passes 14
              scheme refuses                                       of 14 on the same layout
electrical    ``rst_core_n`` meets logic with no buffer between    port nets kept on their
                                                                   buffers (run 39)
power, ir     ``power.workload`` named the bench run               the workload's plusargs
              ``test=workload``, which now also holds              (``+test=workload``)
              ``test=fast_reads``
============  ===================================================  ==============================

Every other check passed: lock, rebuilt, size, placement, structure,
design, grid, bench (18 of 18), coverage, equiv, lvs, macros, rtl,
parasitics, slack (60 of 60), corners, drc, mutants, routing, exceptions,
constrained, clocks, sdc, goals and faults (2 of 2). The figures are these.

.. code-block:: text

   figures: bench_grant_mps=900 synth_cells=1.4112e+05 die_area_um2=70781 core_area_um2=68439
   cell_area_um2=23737 wire_length_um=1.6663e+06 period_ns=1.111 setup_slack_ns=0.022598
   hold_slack_ns=0.014425 timed_endpoints=1.803e+05 exceptions=34 excepted_endpoints=32072
   max_delays_ns=1

The own checks beside it: scan flush of the 16 chains with no mismatch,
OCC pulses in zero delay and with SDF (OCC SIM PASS), the clock check in
every mode (capture at SS: 35.8 ps of skew, insertion 288.1 to 323.9 ps on
``clk_core``), the layout figures (5.4% SLVT of 163,544 logic cells, 53.4%
utilization) and the four-state reset run passed. The bench sweep from 20
starts missed credits,in_flight from start 3 (as gatesim) and fast_reads
from start 16, now a listed miss. The views check failed on a fault of its
own script, which dropped one line of a continued SDC command; mended, it
passed on the views of run 39 (64 arcs within 0.85 ps, netlists and
constraints equal to the layout).

Run 38 lays out the RTL with the floor of the reach cut taken from the
grants of the timed read's class (``runs/reach_floor.rst``), which mends
the miss of credits,in_flight from random starts 3 and 12. The ECO stage
took func from -6.3 to +15.7 ps and capture from -15.0 to +19.3 ps, and the
abstract is again byte for byte 1.0's. Global routing ended with 809 tracks
of overflow on 779 gcell edges, and the router with no violation.

Run 37's electrical check found ``rst_core_n`` meeting logic with no
buffer between: repair had split the port's net between a new buffer and
the reset synchronizer's pins. From run 39 the placement stage marks every
port net that buffer_ports left with one buffer as not to be touched (1,702
nets), and ``rst_core_n`` drives one buffer. Run 39 is the layout of the
commit that adds this; setup is +45.6 ps in func and +18.5 ps in capture,
which needed no repair at the margin of 15 ps, and hold +13.7 ps. Global
routing ended with 1,353 tracks of overflow on 1,290 gcell edges, and the
router with no violation. The abstract is still 1.0's byte for byte.

Run 40 is sign-off's power and drop checks alone (``--only power,ir`` with
the record) on the layout of run 39, with the workload given by its
plusargs: both pass, 125.4 mW on the workload at TT, and a static drop of
2.22% on VDD and 2.20% on VSS (at most 3%). It wrote the power figure into
``runs/signoff.csv``.

Run 41 is the release run of commit 59c9f55: ``make signoff
SIGNOFF_FLAGS=--release THREADS=8`` from a clean clone, alone on the
machine, 218 minutes. It rebuilt the layout of run 39, with the same routed
DEF and views equal to those committed. It ended in SIGNOFF FAIL on the
record alone, and 30 checks passed, among them the five that failed in run
37 (gatesim 24 of 24 items, crossings 14 of 14, electrical 19 of 19, power
6 of 6 and ir 2 of 2). Antenna, frozen and levels had nothing to judge. The
record check's line is this.

.. code-block:: text

   FAIL  record       15 of 16 items passed, 0 s
           fail excepted_endpoints: 32068, recorded as 32072 (within 0.02)
   SIGNOFF FAIL copperhead_sch (not signed off): 30 passed; failed: record; not applicable: frozen, antenna, levels

Run 37 wrote 32,072 from the layout of run 36, and the layouts since have
32,068. The check held this count to within 0.02, where the record's limit
is 2% of a figure, so it is renewed with every layout. The other figures lie within 2% of the record. Setup is +20.5 ps in
capture and +21.2 ps in func at SS, +281 ps in shift, hold +12.7 ps at FF in
every mode and +27.9 ps at SS, and the power 125.4 mW on the workload at TT
with a static drop of 2.22% on VDD and 2.20% on VSS. Every own check passed:
the scan flush of the 16 chains (95 to 2,067 flops, no mismatch), the OCC
pulses in zero delay and with SDF, the clock check (capture at SS: 36.9 ps
of skew, insertion 278.8 to 315.7 ps on ``clk_core``), the layout figures
(5.6% SLVT of 163,087 logic cells, 53.4%), the four-state reset run, the
bench sweep (263 of 264 runs, the listed miss of fast_reads from start 16)
and the views check. The bench's twelve runs took 58.5 s in all, over the
40 s that sign-off advises.

Run 42, sign-off's exceptions, slack and size checks with the record on
the same layout, was stopped by the end of the session after slack (60 of
60) and size had passed, before its exceptions check ended, so the record
was not renewed.

Run 44 lays out commit 22472d4, whose RTL marks a slow queue by the first
row of a line alone and holds a class at its reach after a row that came
with little to spare (``runs/slow_reach.rst``). The flow's ECO stage found
setup met by 39.5 ps in capture and 47.7 ps in func before any repair, and
its hold repair of func left hold at +14.4 ps. Global routing ended with 675
tracks of overflow on 658 gcell edges, the router with no violation, and
the abstract is 1.0's byte for byte. Synthesis gives 142,795 standard cells,
2,083 more than run 39, for the two reach bits of each tracker entry, the
two hold flags of each class and the registered mark events. The views and
the picture are taken from this layout.

Run 45 was ``make signoff SIGNOFF_FLAGS="--release --record" THREADS=8``
of commit f75c304 from a clean clone. It rebuilt the layout of run 44 (the
same routed DEF), and sign-off refused to start:

.. code-block:: text

   SIGNOFF ERROR: CI and releases compare figures with the record; write it in a run of your own

The project's own checks beside it ran to the end and passed on the new
layout. The scan flush found no mismatch in the 16 chains (chains 0 to 3
of 2,093 flops, 4 to 12 of 2,094, 13 and 14 of 890, and 15 of 95). The OCC
pulses passed in zero delay and with SDF, and the clock check passed in
every mode (capture at SS: 35.8 ps of skew, insertion 289.5 to 325.3 ps on
``clk_core``). The layout figures give 5.4% SLVT of 165,066 logic cells and
53.8% utilization, and the four-state reset run and the views check passed
(64 arcs within 1.12 ps). The bench sweep passed 284 of 286 runs, the two
misses being the listed ones (slow_rates from start 14, fast_reads from
start 16).

Run 46 was sign-off of the same build with the record alone (``make
signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=13``). The machine was
shut down before its timing audits ended, so it reached no verdict and
wrote no record. Before that, 21 checks had passed: lock, rebuilt, size,
placement, structure, bench (19 of 19), grid, equiv (6 of 6), crossings
(14 of 14), coverage, lvs (7 of 7), macros (11 of 11), rtl (7 of 7), drc
(3 of 3), power (6 of 6), electrical (19 of 19), parasitics (3 of 3), slack
(60 of 60), corners (14 of 14), ir (2 of 2) and mutants (2 of 2). The design
check failed, since the bench then had thirteen runs where sign-off allows
twelve; from commit 47b3040 ``slow_rates`` runs first in the third run and
the bench has twelve. Mutants caught 28 of 30 of all modules (one hung)
and 19 of 20 of the control logic. The survivor of the control draw held
the slower mark of the evaluated class at 1 (``sch_enqueue.sv``), so that
every slow queue read at the slower reach, and the bench had no case in
which that costs a share.

Run 47 is the whole sign-off of commit 6f2f748 with the record (``make
views``, then ``make signoff-run SIGNOFF_FLAGS=--record SIGNOFF_JOBS=13
THREADS=8``) from a clean clone, on a new machine whose build folder was
empty, 231 minutes from the start of sign-off. The flow rebuilt the layout
of run 44 from synthesis, and the views it wrote equal those committed
(rebuilt, 3 of 3). It ended in SIGNOFF PASS without the release bars, and
wrote the 14 figures of ``runs/signoff.csv``.

.. code-block:: text

   PASS  routing      5 of 5 items passed, 10124 s
   PASS  clocks       27 of 27 items passed, 13291 s
   PASS  constrained  26 of 26 items passed, 13291 s
   PASS  exceptions   3 of 3 items passed, 13291 s
   PASS  sdc          35 of 35 items passed, 13293 s
   N/A   record       14 figures were written to runs/signoff.csv, not compared
   figures: bench_grant_mps=900 synth_cells=1.428e+05 die_area_um2=70781 core_area_um2=68439
   cell_area_um2=23993 wire_length_um=1.652e+06 power_mw=124.42 period_ns=1.111
   setup_slack_ns=0.058846 hold_slack_ns=0.009482 timed_endpoints=1.8236e+05 exceptions=34
   excepted_endpoints=32596 max_delays_ns=1
   SIGNOFF PASS copperhead_sch: 30 passed; not applicable: frozen, antenna, levels, record

Setup is +58.8 ps in func and capture at SS (``buffer_waiting`` into
``use_sum`` in the fetch unit) and +270.6 ps in shift. Hold is +9.5 ps at FF
in shift (``cxl_rsp_data[101]`` into its slot register), +13.9 ps at FF in
func and capture, and +25.9 ps at SS. The clock slew at TT is 41.5 ps at
most (limit 60), and the port registers' skew is 8.0 ps at most on
``clk_core``. The power is 124.4 mW on the workload at TT, with a static
drop of 2.29% on VDD and 2.18% on VSS. Routing has no violation, open or
short, and the deck no DRC marker. The bench passed 18 of 18 items, gatesim
24 of 24, coverage 99.60% of lines and 99.67% of branches, and mutants 29
of 30 of all modules and 19 of 20 of the control logic. The survivors were
the fab reset synchronizer's first stage clocked on the falling edge, and the
slower mark of the evaluated class held at 1. Levels, frozen and antenna
had nothing to judge. The project's own checks were not run beside it, and
are those of run 45 on the same layout.

Runs 48 and 49 are sign-off's mutants check of the bench after each of the
two tests that catch those survivors (``runs/slow_reach.rst``, section 5,
and ``runs/fab_reset_tests.rst``, section 7). Run 48 (commit e0fbbbf, the
read reach of slow_rates judged) caught 29 of 30 and 20 of 20, with the
fab reset synchronizer's survivor left. Run 49 is the mutants check in CI of
commit 8ef6a64 (the wait at the first edge after the fab release judged),
from a clean clone, and caught 30 of 30 and 20 of 20.

Run 50 is the release run of release 1.2: commit b04f499 cloned clean, its
build folder empty, then ``make views THREADS=8`` (9 minutes, from
synthesis) and ``make signoff-run SIGNOFF_FLAGS=--release SIGNOFF_JOBS=13``,
with ``make own-checks THREADS=2`` beside it once the views were built. The
flow rebuilt the layout of run 44, and the views it wrote equal those
committed (rebuilt, 3 of 3). Sign-off took 227 minutes and ended in SIGNOFF
PASS under the release bars, with nothing on the pending list. Its record
check passed 16 of 16 items against the record of run 47, and every figure
of its last line equals run 47's.

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 2874 s
   PASS  routing      5 of 5 items passed, 10293 s
   PASS  exceptions   3 of 3 items passed, 13428 s
   PASS  clocks       27 of 27 items passed, 13429 s
   PASS  constrained  26 of 26 items passed, 13430 s
   PASS  sdc          35 of 35 items passed, 13431 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        5 of 5 items passed, 0 s
   PASS  faults       2 of 2 items passed, 171 s
   PASS  record       16 of 16 items passed, 0 s
   figures: bench_grant_mps=900 synth_cells=1.428e+05 die_area_um2=70781 core_area_um2=68439
   cell_area_um2=23993 wire_length_um=1.652e+06 power_mw=124.42 period_ns=1.111
   setup_slack_ns=0.058846 hold_slack_ns=0.009482 timed_endpoints=1.8236e+05 exceptions=34
   excepted_endpoints=32596 max_delays_ns=1
   SIGNOFF PASS copperhead_sch: 31 passed; not applicable: frozen, antenna, levels

Setup is +58.8 ps in func and capture at SS and +270.6 ps in shift; hold
+9.5 ps at FF in shift, +13.9 ps at FF in func and capture, and +25.9 ps at
SS. The clock slew at TT is 41.47 ps at most (limit 60). The power is 124.4
mW on the workload at TT, with a static drop of 2.29% on VDD and 2.18% on
VSS. The bench passed 18 of 18 items (its twelve runs took 72 s, over the
40 s that sign-off advises), gatesim 24 of 24, coverage 99.60% of lines and
99.67% of branches, and mutants 30 of 30 of all modules and 20 of 20 of the
control logic. Frozen, antenna and levels had nothing to judge.

Every own check beside it passed (``make own-checks`` ended with status 0).
The scan flush found no mismatch in the 16 chains (0 to 3 of 2,093 flops, 4
to 12 of 2,094, 13 and 14 of 890, 15 of 95). The OCC pulses passed in zero
delay and with SDF (250 capture and 500 repeat windows a clock domain in
each, none failed). The clock check passed in every mode (capture at SS: 35.8 ps of skew, insertion 289.5 to 325.3 ps on
``clk_core``). The layout figures give 5.4% SLVT of 165,066 logic cells and
53.8% utilization. The four-state reset run passed (1,458 core samples).
The bench sweep passed 262 of 264 runs, the two misses being the listed
ones (slow_rates from start 14, fast_reads from start 16). The views check
passed: 64 arcs within 1.12 ps of the block (tolerance 2 ps), and the
netlists, parasitics and constraints agree with the layout in every mode.

3 Not checked
=============

Run 36's own checks and every sign-off check are those of run 37. Runs 38
and 39 had no sign-off run, and no own check but the bench sweep (144 of 144
runs from ten starts on the RTL of run 38), the four-state reset run and the
floorplan check.
