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
sign-off with the release bars: SIGNOFF PASS with nothing open). It lacks
one rule of the specification (section 6.5): a row buffer held for a
channel without credit or channel tokens is not given up when another line
needs it.

**Release 1.1, which builds that rule as a functional ECO of 1.0's layout,
is not signed off yet.** Its layout now meets setup: from commit 8711a53,
the layout script gives the new logic's loads on 1.0's nets buffers of
their own, and setup at SS went from -35.9 ps (run 28) to +22.7 ps in
sign-off's timing (run 31), with every start cell of 1.0 in place. The
whole sign-off of that commit with the release bars (run 31, from a clean
clone) passed its first 15 checks and was stopped: sign-off's record check
compares a release run's figures with `runs/signoff.csv`, which held no
figures of 1.1, and a release run may not write them. Run 32, the whole
sign-off of the same commit without the release bars, wrote them (now
committed) and ended in SIGNOFF FAIL on one check of 34: the clock slew at
TT is 63.2 ps, over sign-off's 60 ps, at 13 of 28,382 clock pins, at new
flops of the fetch unit. That stands in `signoff/pending`. Once it is
mended, the release run of 1.1 from a clean clone is the next step; 1.1 is
released only if it ends in SIGNOFF PASS. The figures of 1.1 below come
from runs 30 to 32 on commit 8711a53, unless the row names an earlier
run.

![Routed layout of release 1.1, the cells of the ECO marked](doc/images/layout.png)

The picture shows the layout of release 1.1 (335.2 x 211.1 um die), drawn
by `scripts/layout_picture.py` from its final DEF (attempt 16, run 30),
with the 2,356 cells that the netlist change adds marked in white; the
1,071 buffers that the layout script and repair add are not marked. Every other cell stands where
release 1.0 placed it: the four head-cache banks across the middle, the
five register files on the north edge, fetch (orange) to the west, where
the new cells lie, enqueue (magenta) to the north-east and south, and the
shaper and class stage (blues) to the east and south-east.

## Targets and results

The table compares the specification's targets with the measured figures
of each release. Release 1.0's figures come from run 19, its release run
(commit 3c29800, RTL d7ea47b). Release 1.1's come from runs 30 to 32 on
commit 8711a53, whose layout is that of attempt 16: run 31 is its whole
sign-off with the release bars, stopped, and run 32 its whole sign-off
that writes the record, with the project's own checks beside it. Rows that
name runs 25 and 26 (commit 060e4ae) give figures of the RTL and netlist,
which commit 8711a53 did not change. Figures of runs 22 to 24 belong to
the RTL and layout of 1.1 before run 25, and are marked so. Timing
figures of 1.1 are sign-off's unless the row says flow.

| Target | Limit | 1.0 (run 19) | 1.1 | Run |
|---|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 900.1 M/s | 900 M/s | 32 |
| Rate of each 100 Gb/s channel in the workload | at least 24.4 M/s | 27.8 M/s, slowest channel | 27.8 to 28.0 M/s, slowest channel over 7 starts (RTL before run 25) | 22 |
| Classes ready at the first credit, 32 channels filled (a class is ready when a descriptor of it is cached as the block takes its first credit return) | every filled class | 33 of 128 (run 22) | 128 of 128 from each of 7 starts | 25 |
| Testbench runs on the RTL | 12 of 12 pass | 12 of 12; 264 of 264 in the sweep from 20 starts | 12 of 12 (sign-off's bench, 18 of 18 items); 264 of 264 in the sweep from 20 starts | 32 |
| Testbench on the synthesized and routed netlists | every run from four starts | 24 of 24 items (96 runs) | 24 of 24 items | 32 |
| Line and branch coverage | at least 90% each | 99.8% and 99.8% | 99.8% of lines (1,116 of 1,118) and 99.8% of branches (526 of 527) | 32 |
| Mutants caught, all modules and control logic | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 32 |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 137,527 | 140,270 (140,279 with the nine macros, as runs 25 to 29 gave it) | 32 |
| Cells added and removed by the ECO (own target) | few, no start cell moved | - | 2,356 added by the change (136 flops), 3,427 with the buffers of the layout script and repair, 489 removed, none moved or resized, 6,719 nets routed again | 30, 32 |
| Setup at SS, every mode | met | +39.8 ps (capture), +40.5 ps (func) | +22.7 ps (func, capture), +266.3 ps (shift); flow: +20.3 ps; -35.9 ps before the buffers for new loads (run 28) | 31, 32 |
| Hold at SS and FF, every mode | met | +14.0 ps (FF, every mode) | +14.2 ps (FF, every mode); flow: +14.6 ps | 31, 32 |
| Slew, capacitance, fanout | within limits | no miss | no miss; before the scan-enable repair, 38 scan-enable pins over 0.32 ns (runs 26, 27) | 32 |
| Parasitics of every loaded net | complete | complete | complete; 354 nets at the new cells incomplete before their names were escaped (run 26) | 32 |
| Clock insertion, port through OCC to flop | at most 420 ps | 311.5 ps (core, SS) | 312.9 ps (core, SS; own clock check) | 32 |
| Clock skew per domain | at most 80 ps | 39.3 ps | 40.2 ps (core, capture, SS; own clock check); clock slew at TT 63.2 ps at 13 new flops' clock pins, over sign-off's 60 ps | 32 |
| SLVT share of cells | at most 35% | 11.8% of routed cells | 12.2% of routed cells | 32 |
| Static IR drop per rail | at most 3% | 2.29% VDD, 2.36% VSS | 2.29% VDD, 2.36% VSS; not run in run 26, where the parasitics did not fit the layout | 32 |
| OCC pulses per capture trigger, runts | exactly two, none | two, none (zero delay and SDF) | two, none (zero delay and SDF) | 32 |
| Scan chains flushed on the routed netlist | no mismatch | 16 chains of 95 to 2,026 flops, no mismatch | 16 chains of 95 to 2,162 flops, no mismatch | 32 |
| DRC | no error class beyond a stock block's | pass (150 of 748 windows) | pass (150 of 748 windows) | 32 |
| LVS | every pin on its net | pass | pass | 32 |
| Equivalence, RTL and netlists | proved | pass (scan_en at 0) | sign-off's equiv and rtl: pass (scan_en at 0); the netlist change proved equal to 1.1's synthesis at 28,850 sinks | 25, 32 |
| Frozen layout against 1.0 (own target) | ports, pins, pin order, outline, placement | - | pass: no port, pin, pin order, outline or placement change; the 489 removed cells excused | 32 |
| Outline at RTL freeze | 52%, die 70,450 to 71,100 um2 | 52.2% placed, 70,780 um2 | the same die, 53.5% routed utilization | 32 |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | 12,576 um2 (macros in 1.0's places) | 32 |

## What is closed and what is open

RTL freeze is declared at commit c05afa4 (specification, section 14). Two
changes were made to 1.0's RTL after it (runs 12 and 14). The outline is
that of RTL freeze at 52% and 1.6:1: a 330.912 x 206.82 um core in a
335.232 x 211.14 um die (run 15). Release 1.1 changes no file of 1.0: its
RTL and bench changes are patches in `eco/`, which make applies to a copy,
and its layout is a script on 1.0's final database (`eco/README.rst`).

Closed: the specification and interface specification (describing 1.1,
and saying what 1.0 does), the review table (`doc/design_review.rst`, with
findings E1 to E5 of the ECO's review), the integration notes, the release
notes (`doc/release_notes.rst`), the Python reference model, the RTL of
both releases, the self-checking testbench, the constraints of each mode,
the flow from synthesis to GDS, scan in 16 chains, the power grid, the
hand-off views, CI, and release 1.0 (commit 3c29800, run 19). For 1.1: the
failing test first (it fails on 1.0's RTL and passes on 1.1's), the RTL
patch, the netlist change found at internal nets and proved equal to 1.1's
synthesis, the layout change with every start cell held, setup and hold
in every mode (run 31, and run 32 on the same layout), the frozen check
against 1.0, sign-off's equivalence of the layout (run 25: the earlier
report of 16 flops came from the project's own proof, which held test mode
low), the own checks on 1.1's layout (scan flush, OCC pulses, clock check,
layout figures, views read-back, four-state reset run and bench sweep,
beside run 32), the views of 1.1, and 1.1's figures in
`runs/signoff.csv` (run 32).

Open:

- Release 1.1 has no whole sign-off with the release bars that ended in
  SIGNOFF PASS. Run 26 (commit 060e4ae) was stopped after 24 checks with a
  fail: setup missed, and two faults of the layout script (unescaped names
  of new cells, unrepaired scan-enable nets) failed parasitics, power,
  drop and electrical; both are mended (runs 27 and 28). Run 31 (commit
  8711a53) was stopped after 15 passed checks, because the record check had
  no figures of 1.1 to compare and a release run may not write them. Run
  32 ran every check of the same commit without the release bars, wrote
  those figures, and failed one check (below). The next step after that
  is mended is the release run from a clean clone, started first in a
  session and alone on the machine (about 3 to 4 hours).
- Run 32 failed one check: the clock slew at TT is 63.2 ps, over sign-off's
  limit of 60 ps, at 13 of 28,382 clock pins in every mode, worst at the
  new `channel_stalled` flops of the fetch unit. The layout script hangs
  each new flop on the clock leaf of its nearest fetch flop (finding E4),
  and the flow's repair does not check clock slew at TT. That leaf needs a
  buffer of its own for the new flops, or the new flops other leaves; this
  was not tried. It stands in `signoff/pending`, so a release run of the
  present layout fails.
- A fab reset (`rst_fab_n`) during a class-rate read whose request has
  crossed to the core makes the next register access complete with the old
  read's data, in 1.0 and 1.1 alike (specification, section 10.2; run 22).
  The failing test `+test=fab_reset_read` is kept as a listed miss (`make
  eco1-listed-misses`), and the RTL is not changed.
- The block holds about 140,000 cells at synthesis, 2.8 times the plan's
  50,000 and within the bar of 150,000 (`runs/sizing.rst`).
- The workload's slowest channel has 1.5 M/s of margin at worst over 42
  random starts of 1.0 (25.9 M/s against 24.4 M/s, run 14).
- A line that restarts an empty queue can still be dropped for want of a row
  buffer while the buffers hold rows of channels with credit (specification,
  section 6.5). In 1.1 this moved the least of shaped case 0 from 12,800 to
  11,776 bytes on one start, 640 bytes above its bound (run 22).
- With all 32 channels backlogged, the class order differs from the model's
  lone-channel order (run 20). The bench compares the class order channel by
  channel alone. The in_flight check of 1.1 runs its windows from a core
  reset with a memory that answers in order, so it no longer sees a memory
  that answers out of order. The new probes of 1.1's bench (drop assertions,
  class-ready flags) run in the bench sweep and not in sign-off's runs,
  which may not reach inside the design.
- The mutants check simulates a netlist that it writes, in which a
  part-select with a negative base reads as base 0, and it cannot hold a
  module with an unpacked array port as written, so the draw that
  `signoff/copperhead_sch_eco1_fetch.toml` takes from the fetch unit also
  draws from four other units. On the RTL of run 25 that draw caught 25
  of 30, under its bar of 85%, and 17 of 20. Two survivors are in the new
  logic: a stuck bit of the mask that finds the lowest waiting row (two
  rows would then be picked at once) and the open of one row buffer held
  high. The bench tells neither from the design, and neither has a better
  test yet.
- The timing models cover func only, and the SRAM macros have typical-only
  timing views and no layout. Paths through them, their power and the drop
  near them are estimates, and DRC and LVS take them as black boxes.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs, side by side, the sign-off checks of 1.0's design, bench and
coverage, the mutants check of 1.1, the flow of 1.0 through placement with
its checks, the equivalence proof of the placed netlist and its early
sign-off, the four-state reset runs and bench sweeps of both releases, and
1.1's patched copy, bench, coverage, synthesis and early sign-off. CI of
commit 745c908, from a clean clone with an empty HOME, passed in 13.4
minutes with nothing else on the machine (ff57c14 took 20.4). CI of commit 3422b0c took 44.7
minutes at the lowest priority beside the whole sign-off of run 26. Beside it, the sign-off ran out of
memory (17 GB in its main process) and was started again: run CI and a
whole sign-off one after the other.

`make` rebuilds every result from committed files: release 1.0 from
synthesis to GDS through its ECO stage (`make gds`, about eight minutes on
eight threads), and release 1.1 on top of it (`make eco1-gds`, about 20
minutes more). `make views` and `make signoff` build the views and run the
whole sign-off of 1.0, `make eco1-views` and `make eco1-signoff` those of
1.1 (`signoff/copperhead_sch_eco1.toml`), and `make eco1-own-checks` the
project's own checks on 1.1, and `make eco1-equiv` the project's
equivalence job of 1.1's layout netlist against its RTL. `make
eco1-bench-on-1.0` runs 1.1's bench on
1.0's RTL, where the new tests must fail. Start a whole sign-off first and
run it alone: 1.0's release run took 3 hours 39 minutes at patience 5.
`build/` is a link to a folder outside the checkout.

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, Verilator, KLayout's Python
module, ABC (`yosys-abc`) and Python 3 with NumPy, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog of release 1.0, one module per file, top `copperhead_sch` |
| `eco/` | release 1.1: RTL and bench patches, netlist change, layout scripts |
| `tb/` | testbench, its units, macro and cell models |
| `model/` | Python reference model and the writer of `tests/cases/` |
| `tests/` | expected results, four-state reset run, OCC pulse check, bench sweep |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | one Tcl script per layout stage, hand-off views |
| `scripts/` | own checks and figures |
| `views/` | committed abstract and timing models of 1.0, and of 1.1 in `views/release_1_1/` |
| `signoff/` | sign-off configurations of both releases and the specification's locked limits |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, interface, review, integration and release notes |
| `runs/` | run table, run records and the recorded sign-off figures |
