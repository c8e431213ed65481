<!-- ======================================================================= -->
<!-- README.md: Copperhead-SCH egress scheduler block                          -->
<!-- ======================================================================= -->

# Copperhead-SCH

Copperhead-SCH (`copperhead_sch`) is the deficit-round-robin egress scheduler of
a traffic-manager buffer chiplet, in ASAP7. It holds 512 descriptor queues for 32
channels of 100 Gb/s, fetches descriptor lines over CXL.mem into head caches
held in nine SRAM macros, and grants one burst descriptor per `clk_core` cycle
(900 MHz at SS, 0.63 V, 100 C). A 576-bit bus passes through it in exactly two
register stages. It has four clocks, two of them through on-block clock
controllers, and three modes (func, shift, capture).

**Release 1.0 is commit 3c29800, and it is signed off** (run 19, the whole
sign-off with the release bars: SIGNOFF PASS with nothing open).

**Release 1.2 is commit b04f499, and it is signed off** (run 50, the whole
sign-off with the release bars from a clean clone: SIGNOFF PASS with nothing
open). It holds release 1.1's row-buffer
rule (specification, section 6.5) and mends five faults of 1.0 and 1.1: a
fab reset during a class-rate access that spoiled the next register access,
an AHB slave that answered in its own reset, a read-ahead that overflowed
the row buffers with fast replies, slow queues that ran dry at their line
ends, and notifications held back by one busy state bank. The path from
`rst_fab_n` to the AHB outputs is now bounded. It is laid out again from
synthesis in 1.0's outline, with every pin and macro in 1.0's place.
Release 1.1, the functional ECO of 1.0's layout, was never signed off (its
run 32 failed the clock slew at TT) and is replaced by 1.2; its ECO scripts
and patches stay in `eco/`, outside the build and CI, and run at commit
475c5c4 (`make eco1-gds` there).

Release 1.2 was laid out from synthesis by run 44 (commit 22472d4), run 47
(commit 6f2f748) renewed the record for it, and run 50, `make views` and
then `make signoff-run SIGNOFF_FLAGS=--release` of commit b04f499 from a
clean clone, ended in **SIGNOFF PASS** under the release bars (31 checks
passed, and frozen, antenna and levels had nothing to judge), with every
own check beside it passing.

**Commit 5d0515f, after release 1.2, mends one more fault, and is signed
off without the release bars; its release run is still to be made.** In
release 1.2, classes, and queues of one class, of a credit-paced channel
left the DRR bound while other channels were busy: both give-up rules of
the row buffers took their rows while the channel waited for its next
credit, and a queue with a dropped line read nothing until it was idle, so
it ran dry while backlogged. Now a row whose queue is granted at its pace
is given up by neither rule, and a queue with a dropped line restarts at a
grant that leaves it at most four cached descriptors, from the first slot
after them (specification, section 6.5; `runs/paced_beside_busy.rst`). The
block is laid out again from synthesis (run 52), with the abstract still
1.0's byte for byte. Run 53, `make views` and then `make signoff-run
SIGNOFF_FLAGS=--record` of commit 5d0515f from a clean clone, rebuilt that
layout from synthesis and ended in **SIGNOFF PASS** without the release
bars (29 checks passed; frozen, antenna, levels and record had nothing to
judge, and lock was not compared, since the clone lay where the locked
files are not), and renewed the record, `runs/signoff.csv`. Every own check
beside it passed (`make own-checks`, the bench sweep with no listed miss).
Sign-off refuses to record in a release run, and a whole run takes about
four hours, so the release run of 5d0515f under the release bars, against
this record, is still to be made; until then release 1.2 is the signed-off
release.
**Commit a5f0b00 mends a fault of 5d0515f; it is laid out from synthesis
(run 55) and has not been signed off.** Beside busy channels a class marked
slower read line k+1 of its slow queues five picks ahead, which came too
late for a fast queue of the class whose rarely granted queues set the
mark, and for a class picked in bursts at its channel's pace: the queue ran
dry at the end of each such line and the shares left the DRR bound. The
slower reach is now the slow reach, line k+2 at the seventh pick of line k
(specification, section 7.5; `runs/slower_reach.rst`). Its test,
slow_rates part six, fails on 5d0515f's RTL from random starts 1 and 3 and
passes on a5f0b00. CI of a5f0b00 passed (sign-off's lock, design, bench,
coverage and mutants checks, the flow through placement with its
equivalence proof and early sign-off, the reset run and a bench sweep).
Its whole sign-off and release run are still to be made. **The last
finished and signed-off layout is that of commit 5d0515f** (run 53,
without the release bars), and **the last release is 1.2** (commit
b04f499, run 50).

The figures of 5d0515f below are those of run 53 unless the row names
another run; the a5f0b00 column gives runs 54 and 55.

![Routed layout of commit 5d0515f](doc/images/layout.png)

The picture shows the layout of commit 5d0515f (335.2 x 211.1 um die),
drawn by `scripts/layout_picture.py` from its final DEF (run 52): the four
head-cache banks across the middle, the five register files on the north
edge, fetch (orange) to the west, enqueue (magenta) to the south, and the
shaper and class stage (blues) to the east.

## Targets and results

The table compares the specification's targets with the measured figures
of each release. Release 1.0's figures come from run 19, its release run
(commit 3c29800, RTL d7ea47b). Release 1.2's come from the runs named in
the fifth column, and those of commit 5d0515f, signed off without the
release bars, from run 53 unless the entry names another run.

| Target | Limit | 1.0 (run 19) | 1.2 | Run | 5d0515f (run 53) | a5f0b00 (runs 54, 55) |
|---|---|---|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 900.1 M/s | 900 M/s (sign-off's bench) | 50 | 900 M/s (sign-off's bench) | not run |
| Rate with reads of 20 and 60 ns in any order (`fast_reads`) | at least 781 M/s | 640 to 670 M/s at 20 ns (1.1's RTL) | passes; 900 M/s with no repeated read in the RTL probes | 36 | 900.1 M/s at 20 and 60 ns; none of 901 reads of 60 ns repeated from start 16 (run 51) | not run |
| Rate with 16 of 32 queues in one state bank, one descriptor a notification (`busy_bank`) | at least 781 M/s | 728 to 748 M/s (1.1's RTL) | passes; 826 to 849 M/s in the RTL probes | 36 | 807 to 812 M/s (RTL bench, run 51) | not run |
| Shares of a credit-paced channel's classes or queues beside busy channels (`slow_rates`, parts four and five) | within the DRR bound | - | misses (from starts 1, 3, 4 and 14; probe 6 of 42 seeds) | - | passes from every start of the sweep; probe 0 of 42 seeds (run 51) | passes from every start of the sweep (run 54) |
| Class shares of a channel at 16 to 20 M/s (`slow_class`) | within the DRR bound | B about 3 times its share (1.1's RTL) | passes; A:B 1,046:33 against 32:1 in the RTL probes | 36 | passes from every start of the sweep (run 51) | passes from every start of the sweep (run 54) |
| Classes ready at the first credit, 32 channels filled (a class is ready when a descriptor of it is cached as the block takes its first credit return) | every filled class | 33 of 128 (run 22) | 128 of 128 (1.1's rule, run 25) | 25 | passes (filled_32, every start of the sweep, run 51) | not run |
| Testbench runs on the RTL | 12 of 12 pass | 12 of 12 | 12 of 12 (sign-off's bench, 18 of 18 items) | 50 | 12 of 12 (18 of 18 items) | 12 of 12 (CI's bench check) |
| Shares of a fast queue beside queues of its class granted rarely, and of a class picked in bursts, beside busy channels (`slow_rates`, parts six and seven) | within the DRR bound | - | - | - | part six misses from starts 1 and 3 (run 54) | passes from every start of the sweep (run 54) |
| Line and branch coverage | at least 90% each | 99.8% and 99.8% | 99.60% and 99.67% (sign-off's coverage) | 50 | 99.60% and 99.67% | not run |
| Mutants caught, all modules and control logic | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 (sign-off's mutants) | 50 | 29 of 30 and 20 of 20 | not run |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 137,527 | 142,795 | 44 | 146,811 | 144,779 (run 55) |
| Setup at SS, every mode | met | +39.8 ps (capture), +40.5 ps (func) | +58.8 ps (func and capture), +270.6 ps (shift) in sign-off's timing | 50 | +18.0 ps (capture, clk_mem), +18.7 ps (func), +270.7 ps (shift) | +20.3 ps (capture), +36.0 ps (func), +245.9 ps (shift) in the flow's timing; sign-off not run |
| Hold at SS and FF, every mode | met | +14.0 ps (FF, every mode) | +9.5 ps at FF (shift), +13.9 ps at FF (func, capture), +25.9 ps at SS, in sign-off's timing | 50 | +13.3 ps at FF (every mode), +31.5 ps at SS | +14.6 ps in the flow's timing; sign-off not run |
| Testbench on the synthesized and routed netlists | every run from four starts | 24 of 24 items (96 runs) | 24 of 24 items | 50 | 24 of 24 items | not run |
| Clock slew at TT, skew and insertion | sign-off's clocks; skew at most 80 ps, insertion at most 420 ps | 39.3 ps, 311.5 ps | clocks check passes (27 of 27, slew 41.5 ps at TT); own clock check 35.8 ps of skew, 325.3 ps of insertion at most (capture, SS) | 50 | slew 37.2 ps at TT; own clock check 43.8 ps, 332.4 ps | not run |
| SLVT share of cells | at most 35% | 11.8% of routed cells | 5.4% of 165,066 routed logic cells | 50 | 3.5% of 168,952 routed logic cells | not run |
| Static IR drop per rail | at most 3% | 2.29% VDD, 2.36% VSS | 2.29% VDD, 2.18% VSS, at 124.4 mW on the workload at TT | 50 | 2.23% VDD, 2.21% VSS, at 125.0 mW | not run |
| OCC pulses per capture trigger, runts | exactly two, none | two, none (zero delay and SDF) | two, none (zero delay and SDF) | 50 | two, none (zero delay and SDF) | not run |
| Scan chains flushed on the routed netlist | no mismatch | 16 chains of 95 to 2,026 flops, no mismatch | 16 chains of 95 to 2,094 flops, no mismatch | 50 | 16 chains of 95 to 2,099 flops, no mismatch | not run |
| DRC, LVS, equivalence | pass | pass | pass (drc 3 of 3 with no violation, lvs 7 of 7, equiv 6 of 6, rtl 7 of 7) | 50 | pass | not run |
| Crossings | every crossing listed | pass | pass (14 of 14, the AHB port hold's one-stage release listed with its reason) | 50 | pass (14 of 14) | not run |
| Slew, capacitance, port buffers | within limits, a buffer at every port | no miss | pass (electrical 19 of 19) | 50 | pass (19 of 19) | not run |
| Abstract (pins and outline) | 1.0's, which the chip holds | - | equal to 1.0's byte for byte | 44 | equal to 1.0's byte for byte | equal to 1.0's byte for byte (run 55) |
| Outline at RTL freeze | 52%, die 70,450 to 71,100 um2 | 52.2% placed, 70,780 um2 | the same die | 36 | the same die; 53.6% placed (run 52) | not run |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | 12,576 um2 (macros in 1.0's places) | 36 | 12,576 um2 | not run |

## What is closed and what is open

RTL freeze is declared at commit c05afa4 (specification, section 14), and
every change since is listed there with its reason. The outline is that of
RTL freeze at 52% and 1.6:1: a 330.912 x 206.82 um core in a 335.232 x
211.14 um die (run 15).

Closed: the specification and interface specification (describing 1.2),
the review table (`doc/design_review.rst`), the integration notes, the
release notes (`doc/release_notes.rst`), the Python reference model, the
RTL, the self-checking testbench with the tests of the five faults (each
seen to fail on the RTL before its mend: `runs/fab_reset_tests.rst`,
`runs/throughput_tests.rst`), each reset tested at its own minimum length,
the constraints of each mode with the reset bound to the AHB outputs, the
flow from synthesis to GDS with every pin in 1.0's place, scan in 16
chains, the power grid, the hand-off views of 1.2 (abstract equal to
1.0's), CI, release 1.0 (commit 3c29800, run 19) and release 1.2 (commit
b04f499, run 50). The mend of commit 5d0515f for contenders of a
credit-paced channel beside busy channels is closed up to its release run:
its tests (failing on release 1.2's RTL), layout (run 52), whole sign-off
with the record (run 53, SIGNOFF PASS without the release bars), own checks
and documents have landed.

Open:

- Commit a5f0b00 (the slower reach) is laid out (run 55) but not signed
  off: neither its whole sign-off with the record nor its release run has
  been made, and the checks of its routed layout (timing, power, drop,
  DRC, LVS, gate-level bench) have not run. The release run of 5d0515f was
  not made either. Release 1.2 stays the signed-off release.
- The slower reach no longer shortens the reach, so rows of queues well
  below 7.5 M/s wait four picks longer in the row buffers, and more lines
  are given up beside busy channels: in slow_rates 1 to 13 lines against 0
  to 2 (part two) and 14 to 20 against 1 to 8 (part four), with no miss of
  the bound. Forms that kept the slower reach for queues granted rarely
  went over the bar of 150,000 cells or missed other parts of slow_rates
  (`runs/slower_reach.rst`, section 3).
- The crowd_random probe (outside design.json) still leaves the DRR bound
  in 4 of 300 random starts with credits banked and 2 of 200 with two held.
  In the cases traced on a trial form, a queue runs dry after a line of it
  was given up while the other contenders had their turns: it restarts at
  four cached descriptors, which its channel's picks take before the line
  comes back. Not mended.
- Run 53 did not compare the locked files (its clone lay where they are
  not); the lock check passed on the same files in the early run and in
  sign-off's checks of the working tree.
- Sign-off's mutants check of run 53 left one survivor, the reset value of
  the fetch unit's issue-queue entries held at 0 (29 of 30 caught), with no
  better test yet.

- The bench's twelve runs took 72 s together in sign-off's bench of runs
  47 and 50, over the 40 s that sign-off advises for a bench on the RTL.
- The reach cut's thresholds were set on the fault probes alone
  (`runs/reach_floor.rst`).
- In request order at 20 ns, about 6% of line reads were repeated (149 of
  2,380 in the RTL probe of release 1.2, at 893 M/s); this was not measured
  again on the present RTL.
- A class held at a longer reach (specification, section 7.5) stays held
  until one of its queues restarts. A backlogged class that was once picked
  in a burst keeps the full reach, so its rows wait longer in the row
  buffers (`runs/slow_reach.rst`).
- Sign-off's record check held `excepted_endpoints` to within 0.02 of its
  recorded figure in run 41 (32,068 against 32,072), where its help gives 2%
  of a figure, so the record is renewed with every layout (run 47 for the
  layout of release 1.2). No `tool:` row stands for it, since run 50 passed.
- A zero quantum stalls the whole channel; the interface specification
  forbids it (section 9.1).
- The block holds 144,779 cells at synthesis at a5f0b00 (146,811 at
  5d0515f, 142,795 in release 1.2), 2.9 times the plan's 50,000 and within
  the bar of 150,000 (`runs/sizing.rst`).
- The outline is that of 52% at RTL freeze, and the chip holds it, so the
  cells added since raise the placed utilization: 53.6% for commit 5d0515f
  (run 52). The floorplan check of CI held it to 51 to 53% and failed on
  this layout, and now holds it to 51 to 55%; the core size it checks is
  still that of 52% at freeze.
- With all 32 channels backlogged, the class order differs from the model's
  lone-channel order (run 20). The bench compares the class order channel by
  channel alone.
- The mutants check simulates a netlist that it writes, in which a
  part-select with a negative base reads as base 0, and it cannot hold a
  module with an unpacked array port as written. On the RTL of run 25 the
  draw of `signoff/copperhead_sch_eco1_fetch.toml` caught 25 of 30 fetch
  mutants and 17 of 20; two survivors in the row-buffer logic have no
  better test yet.
- The timing models cover func only, and the SRAM macros have typical-only
  timing views and no layout. Paths through them, their power and the drop
  near them are estimates, and DRC and LVS take them as black boxes.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, side by side, the sign-off checks of the design, bench, coverage
and mutants, the flow through placement with its checks, the equivalence
proof of the placed netlist and its early sign-off, and the four-state
reset run and a bench sweep from ten random starts. CI of the RTL of
commit 5d0515f with the documents of run 53 passed in 33.8 minutes beside
the end of run 53, in a memory limit of 20 GB, and used 18.3 GB at most.
CI of commit 8ef6a64,
from a clean clone with an empty HOME in a memory limit of 22 GB, passed in
24.1 minutes and used 17.0 GB at most; CI of a3b2cbf used 20.3 GB. Under a limit of 14 GB its mutants and early sign-off
were killed. Run CI and a whole sign-off one after the other.

`make` rebuilds every result from committed files: release 1.2 from
synthesis to GDS through its ECO stage (`make gds`, about eight minutes on
eight threads). `make views` builds the hand-off views, and `make signoff`
runs the whole sign-off (`signoff/copperhead_sch.toml`) beside the project's
own checks (`make own-checks`: scan flush, OCC pulses in zero delay and with
SDF, clock check, layout figures, four-state reset run, bench sweep and the
views' read-back). Release 1.0 is built by `make gds` at commit 3c29800, and
release 1.1 by `make eco1-gds` at commit 475c5c4. Start a whole sign-off first
and run it alone. `build/` is a link to a folder outside the checkout.

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, Verilator, KLayout's Python
module, ABC (`yosys-abc`) and Python 3 with NumPy, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents | not run |
|---|---|---|
| `rtl/` | SystemVerilog of release 1.2, one module per file, top `copperhead_sch` | not run |
| `eco/` | release 1.1's ECO (patches, netlist change, layout scripts), not built; it runs at commit 475c5c4 | not run |
| `tb/` | testbench, its units, macro and cell models | not run |
| `model/` | Python reference model and the writer of `tests/cases/` | not run |
| `tests/` | expected results, planted faults, four-state reset run, OCC pulse check, bench sweep | not run |
| `constraints/` | SDC for func, shift and capture | not run |
| `flow/` | one Tcl script per layout stage, hand-off views | not run |
| `scripts/` | own checks and figures | not run |
| `views/` | committed abstract and timing models of 1.2, and of 1.1 in `views/release_1_1/` | not run |
| `signoff/` | sign-off configurations (the main one, and 1.1's ECO ones) and the specification's locked limits | not run |
| `tools/` | tool commands, synthesis script, versions | not run |
| `doc/` | specification, interface, review, integration and release notes | not run |
| `runs/` | run table, run records and the recorded sign-off figures | not run |
