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

**This design is not signed off.** The whole sign-off of the frozen RTL (run
11) was stopped before its verdict with six checks still running. Of the
checks that reported, all passed but the gate-level bench, which fails one run
from one random start. The open items are listed below and in `tb/pending`.

![Routed layout, coloured by unit](doc/images/layout.png)

The picture shows the routed layout of the frozen RTL (334.4 x 209.5 um die):
the four head-cache banks across the middle, the five register files on the
north edge, fetch (orange) to the west, enqueue (magenta) to the north-east
and south, and the shaper and class stage (blues) to the east. It is drawn
by `scripts/layout_picture.py` from the routed DEF.

## Targets and results

The table compares the specification's targets with the measured figures.
The last column names the run in `runs/`. Run 11 is the whole sign-off of
commit ac9f622 on the frozen RTL c05afa4 (`make signoff` on a clean
checkout), and the figures of this README come from it unless a row names
another run. Later commits changed documents, the open items and the
floorplan check only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 900 M/s | 11 |
| Rate of each 100 Gb/s channel in the workload | at least 24.4 M/s | 27.8 M/s, slowest channel | 9 |
| Testbench runs on the RTL | 12 of 12 pass | 12 of 12 | 11 |
| Testbench on the synthesized and routed netlists | every run from four starts | 22 of 24 items; test=shaping fails from seed 3 on both netlists (missed) | 11 |
| Line and branch coverage | at least 90% each | 100% and 99.8% | 11 |
| Mutants caught, all modules and control logic | 26 of 30 and 14 of 20 | 26 of 30 and 18 of 20 | CI of 8d36739 |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 137,930 | 11 |
| Setup at SS, every mode | met | +27.9 ps (func and capture) | 11 |
| Hold at SS and FF, every mode | met | +6.1 ps (capture, FF) | 11 |
| Slew, capacitance, fanout | within limits | no miss | 11 |
| Clock insertion, port through OCC to flop | at most 420 ps | 311.7 ps (core, SS) | 11 |
| Clock skew per domain | at most 80 ps | 37.6 ps | 11 |
| SLVT share of cells | at most 35% | 5.1% | 11 |
| Static IR drop per rail | at most 3% | 2.22% VDD, 1.85% VSS | 11 |
| OCC pulses per capture trigger, runts | exactly two, none | two, none (zero delay and SDF) | 11 |
| DRC | no error class beyond a stock block's | no judged marker, on the same routed DEF in a run of its own | 11 |
| LVS | every pin on its net | pass (metal traced, macros as black boxes) | 11 |
| Equivalence, RTL and netlists | proved | pass | 11 |
| Utilization at RTL freeze | 52% | 52.5% placed | 11 |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | 11 |

## What is closed and what is open

RTL freeze is declared at commit c05afa4 (specification, section 14): from
there on an RTL change needs a reason from a report, a review or a failing
test. The outline is fixed at a 330.05 x 205.20 um core (334.37 x 209.52 um
die), which the placed design of run 11 fills to 52.5%. A 1.6:1 core of
330.90 x 206.81 um (die 335.22 x 211.13 um) would hold it at exactly 52%.

Closed: the specification and interface specification, the review table
(`doc/design_review.rst`, every finding with its covering run and result),
integration notes, the Python reference model, the RTL, the self-checking
testbench (twelve runs, 100% of lines and 99.8% of branches), constraints for
each mode, the flow from synthesis to GDS with clock trees built for every
mode, scan in 16 chains, the power grid fed from bump pads, the hand-off views
(`make views`), and CI with coverage and mutants.

Open:

- Run 11 was stopped after 133 minutes to land this work, before its verdict.
  drc, mutants and the timing audits (clocks, sdc, constrained, exceptions)
  had not reported, and `runs/signoff.csv` is not yet recorded.
  Their figures in the table come from runs of their own on the same layout,
  RTL and bench (`runs/signoff_rtl_c05afa4.rst`). The clocks check has no
  figure on the routed layout.
- The gate-level bench fails test=shaping from the random start of seed 3 on
  both netlists: the first shaped case passes 11,008 bytes in 12,800 cycles
  against the least 11,136, after a line dropped under a full tracker. The
  RTL fails from the same start (`runs/fetch_fairness.rst`).
- The block holds about 138,000 cells at synthesis, 2.8 times the plan's
  50,000 and within the bar of 150,000 (`runs/sizing.rst`).
- Hold at FF has little margin at sign-off: +6.1 ps in capture, +6.6 ps in
  shift and +6.9 ps in func.
- A class bucket that passed nothing for 4,096 cycles was seen once in a
  trial bench run (seed 2 with random start values) and is not explained.
- Six mutants survive the bench: a bit of a channel's picks in flight, the
  capture gate of the core OCC and two of the fab clock switch's test paths,
  which no functional run reaches, a stale-tag bit of the CXL port, and one
  class's unshaped flag.
- The mutants check simulates a netlist that it writes, in which a
  part-select with a negative base reads as base 0. The register writes with a
  computed base are written with constant bases (same logic), so that the
  check runs; the fault of the check's simulator itself is not mended here.
- CI takes about 30 minutes, above the 20 minutes aimed at, because of the
  mutants check.
- The SRAM macros have typical-only timing views and no layout. Paths through
  them, their power and the drop near them are estimates, and DRC and LVS take
  them as black boxes.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off checks of the design, bench, coverage and mutants, the
flow through placement with its checks, the equivalence proof of the placed
netlist, the early sign-off of the placed DEF and the four-state reset run.
It takes about 30 minutes on this machine (28.5 minutes for commit 8d36739).

`make` rebuilds every result from synthesis to GDS from committed files (about
ten minutes on six threads, and the same layout for any thread count), `make
views` writes the hand-off views, and `make signoff` runs the whole sign-off
and the project's own checks: scan flush, OCC pulse check in zero delay and
with SDF delays, clock skew and insertion, layout figures and the four-state
reset run. Give it `SIGNOFF_FLAGS=--record` after a change that moves the main
figures, and commit `runs/signoff.csv`. `build/` is a link to a folder outside
the checkout.

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, Verilator, KLayout's Python
module and Python 3 with NumPy, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `copperhead_sch` |
| `tb/` | testbench, its units, macro and cell models, open items (`tb/pending`) |
| `model/` | Python reference model and the writer of `tests/cases/` |
| `tests/` | expected results, four-state reset run, OCC pulse check |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | one Tcl script per layout stage, hand-off views |
| `scripts/` | own checks and figures |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
