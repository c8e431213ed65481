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
is not signed off.** Its RTL, bench, netlist change and layout are built
(runs 22 to 24), and its layout keeps 1.0's outline, pins and every start
cell in place, but it misses setup at SS by 146.3 ps in the flow's own
timing (125.5 ps in sign-off's) on the new pick of the row to give up, and sign-off's equivalence
checks of its layout report 16 of the new flops as different. Its whole
sign-off with the release bars has not been run. The figures of 1.1 below come from commit
3a378cf.

![Routed layout of release 1.1, the cells of the ECO marked](doc/images/layout.png)

The picture shows the layout of release 1.1 (335.2 x 211.1 um die), drawn
by `scripts/layout_picture.py` from its final DEF (run 23), with the 2,153
cells that the ECO added marked in white. Every other cell stands where
release 1.0 placed it: the four head-cache banks across the middle, the
five register files on the north edge, fetch (orange) to the west, where
the new cells lie, enqueue (magenta) to the north-east and south, and the
shaper and class stage (blues) to the east and south-east.

## Targets and results

The table compares the specification's targets with the measured figures
of each release. Release 1.0's figures come from run 19, its release run
(commit 3c29800, RTL d7ea47b). Release 1.1's come from runs 22 to 24 on
commit 3a378cf, which ran the bench, the netlist change, the layout,
the project's own checks and parts of sign-off, not the whole sign-off.
Timing figures of 1.1 are the flow's own, on the extracted wires, unless the
row says sign-off. A dash means that the figure was not measured for 1.1.

| Target | Limit | 1.0 (run 19) | 1.1 | Run |
|---|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 900.1 M/s | 900 M/s | 22 |
| Rate of each 100 Gb/s channel in the workload | at least 24.4 M/s | 27.8 M/s, slowest channel | 27.8 to 28.0 M/s, slowest channel over 7 starts | 22 |
| Classes ready at the first credit, 32 channels filled | every filled class | 33 of 128 (run 22) | 128 of 128 | 22 |
| Testbench runs on the RTL | 12 of 12 pass | 12 of 12; 264 of 264 in the sweep from 20 starts | 12 of 12; 84 of 84 in the sweep from 5 starts | 22, 24 |
| Testbench on the synthesized and routed netlists | every run from four starts | 24 of 24 items (96 runs) | - | |
| Line and branch coverage | at least 90% each | 99.8% and 99.8% | 99.8% of lines and 99.8% of branches | 24 |
| Mutants caught, all modules and control logic | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | 30 of 30 and 20 of 20 | 22 |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 137,527 | 140,049 | 22 |
| Cells added and removed by the ECO (own target) | few, no start cell moved | - | 2,153 added by the change (64 flops), 2,375 with repair, 472 removed, none moved or resized | 23, 24 |
| Setup at SS, every mode | met | +39.8 ps (capture), +40.5 ps (func) | -146.3 ps (func, capture), +241.4 ps (shift); sign-off's timing: -125.5 ps (func, capture), +266.3 ps (shift) | 23, 24 |
| Hold at SS and FF, every mode | met | +14.0 ps (FF, every mode) | +14.5 ps (FF); sign-off's timing: +3.7 ps (FF, every mode) | 23, 24 |
| Slew, capacitance, fanout | within limits | no miss | no miss | 23 |
| Clock insertion, port through OCC to flop | at most 420 ps | 311.5 ps (core, SS) | 311.8 ps (core, SS) | 24 |
| Clock skew per domain | at most 80 ps | 39.3 ps | 39.3 ps | 24 |
| SLVT share of cells | at most 35% | 11.8% of routed cells | 11.7% of routed cells | 24 |
| Static IR drop per rail | at most 3% | 2.29% VDD, 2.36% VSS | - | |
| OCC pulses per capture trigger, runts | exactly two, none | two, none (zero delay and SDF) | two, none (zero delay and SDF) | 24 |
| Scan chains flushed on the routed netlist | no mismatch | 16 chains of 95 to 2,026 flops, no mismatch | 16 chains of 95 to 2,090 flops, no mismatch | 24 |
| DRC | no error class beyond a stock block's | pass (150 of 748 windows) | - | |
| LVS | every pin on its net | pass | - | |
| Equivalence, RTL and netlists | proved | pass (scan_en at 0) | netlist change proved equal to 1.1's synthesis at 28,787 sinks; own SAT proof of the final netlist: all 28,819 sinks equal; sign-off's equiv and rtl: fail, the 16 new flops buffer_waiting reported different, cause not found; the project's equivalence job: inconclusive at its budget | 23, 24 |
| Frozen layout against 1.0 (own target) | ports, pins, pin order, outline, placement | - | pass: no port, pin, pin order, outline or placement change; the 472 removed cells excused (sign-off frozen) | 24 |
| Outline at RTL freeze | 52%, die 70,450 to 71,100 um2 | 52.2% placed, 70,780 um2 | the same die, 53.3% routed utilization | 24 |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | 12,576 um2 | 24 |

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
synthesis, the layout change with every start cell held, the frozen check
against 1.0, the own checks on 1.1's layout and the views of 1.1.

Open:

- Release 1.1 misses setup at SS by 146.3 ps (flow's timing) on the path
  from the arriving row's queue (`beat_queue`) through the compare with the
  16 buffered rows, the pick of the row to give up and the drop queue into
  the dropped and pending flags. Six layout attempts went from -1,058 ps
  after the splice to -146.3 ps (run 23). With start cells free to move a
  few sites, repair reached -109.5 ps, which the frozen placement forbids.
  Closing it needs the pick one cycle earlier in the RTL, or a layout not
  held to 1.0's placement. Sign-off's whole run of 1.1 is therefore not
  started, and 1.1 is not released. It stands in `signoff/pending`.
- Sign-off's equivalence and RTL checks of 1.1's layout (run 24) report
  the next states of the 16 new flops `buffer_waiting[0]` to `[15]` as
  different from 1.1's synthesis and RTL, with no counterexample written.
  The project's own SAT proof of the same final netlist against 1.1's
  synthesis finds all 28,819 sinks equal, and the netlist change was proved
  the same way. The cause was not found, so the layout counts as not proved
  equivalent, and its gate-level runs were not made. Both stand in
  `signoff/pending`.
- A fab reset (`rst_fab_n`) during a class-rate read whose request has
  crossed to the core makes the next register access complete with the old
  read's data, in 1.0 and 1.1 alike (specification, section 10.2; run 22).
  The failing test `+test=fab_reset_read` is kept as a listed miss (`make
  eco1-listed-misses`), and the RTL is not changed.
- Gate-level runs, IR drop, DRC, LVS, the timing audits and the views
  read-back of 1.1 were not run, since they belong to its whole sign-off.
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
  draws from four other units. That draw caught 25 of 30 and 17 of 20,
  under its bars, before the bench step held_rows, and was not run again.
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
commit 3b86d09, from a clean clone with an empty HOME, passed in 27.7
minutes. It ran beside a partial sign-off of 1.1, the OCC check with delays
and the views of 1.1, at a load of about 30 on 15 cores, so the time says
little of CI alone, which aims at 20 minutes. Its bench runs took 45 s
together there, over the 40 s that sign-off advises.

`make` rebuilds every result from committed files: release 1.0 from
synthesis to GDS through its ECO stage (`make gds`, about eight minutes on
eight threads), and release 1.1 on top of it (`make eco1-gds`, about 18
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
