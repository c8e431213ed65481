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

**Release 1.0 is commit 3c29800 (tag `v1.0`), and it is signed off.** Its
whole sign-off (run 19, `make signoff` with `SIGNOFF_FLAGS=--release` on a
clean checkout with an empty HOME) ended in SIGNOFF PASS under the release
bars, with nothing open: 30 checks passed, in every mode (func, shift,
capture) at SS, TT and FF, and four had nothing to judge. The same `make
signoff` built the hand-off views from the released layout and ran the
project's own checks, which all passed. One deviation from section 6.5 of
the specification is known and stays open, as the open items say.

![Routed layout, coloured by unit](doc/images/layout.png)

The picture shows the released layout (335.2 x 211.1 um die) after the ECO
stage, drawn from the routed DEF of run 18, which run 19 built again with
the same checksum: the four head-cache banks across the middle, the five
register files on the north edge, fetch (orange) to the west, enqueue
(magenta) to the north-east and south, and the shaper and class stage
(blues) to the east and south-east. It is drawn by
`scripts/layout_picture.py` from the routed DEF of that run.

## Targets and results

The table compares the specification's targets with the measured figures.
The last column names the run in `runs/`. Run 19 is the release run, the
whole sign-off of commit 3c29800 (RTL d7ea47b, `make signoff` with the
release bars on a clean checkout), and the figures of this README come from
it unless a row names another run. Later commits changed documents and run
records only.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 900.1 M/s | 19 |
| Rate of each 100 Gb/s channel in the workload | at least 24.4 M/s | 27.8 M/s, slowest channel (25.9 M/s at worst over 42 starts, run 14) | 19 |
| Testbench runs on the RTL | 12 of 12 pass | 12 of 12 (16 tests); 264 of 264 in the sweep from 20 starts | 19 |
| Testbench on the synthesized and routed netlists | every run from four starts | 24 of 24 items (96 runs) | 19 |
| Line and branch coverage | at least 90% each | 99.8% of lines and 99.8% of branches | 19 |
| Mutants caught, all modules and control logic | 85% of 30 and 70% of 20 | 30 of 30 and 20 of 20 | 19 |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 137,527 | 19 |
| Setup at SS, every mode | met | +39.8 ps (capture), +40.5 ps (func) | 19 |
| Hold at SS and FF, every mode | met | +14.0 ps (FF, every mode) | 19 |
| Slew, capacitance, fanout | within limits | no miss | 19 |
| Clock insertion, port through OCC to flop | at most 420 ps | 311.5 ps (core, SS) | 19 |
| Clock skew per domain | at most 80 ps | 39.3 ps | 19 |
| SLVT share of cells | at most 35% | 11.8% of routed cells | 19 |
| Static IR drop per rail | at most 3% | 2.29% VDD, 2.36% VSS | 19 |
| OCC pulses per capture trigger, runts | exactly two, none | two, none (zero delay and SDF) | 19 |
| Scan chains flushed on the routed netlist | no mismatch | 16 chains of 95 to 2,026 flops, no mismatch | 19 |
| DRC | no error class beyond a stock block's | pass (150 of 748 windows) | 19 |
| LVS | every pin on its net | pass (metal traced, macros as black boxes) | 19 |
| Equivalence, RTL and netlists | proved | pass (scan_en at 0) | 19 |
| Timing audits: constraints, exceptions, clocks | no miss | pass: sdc 35, constrained 26, exceptions 3, clocks 27 items; port skew 11.5 ps | 19 |
| Outline at RTL freeze | 52%, die 70,450 to 71,100 um2 | 52.2% placed, 70,780 um2 | 15, 19 |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | 19 |

## What is closed and what is open

RTL freeze is declared at commit c05afa4 (specification, section 14): from
there on an RTL change needs a reason from a report, a review or a failing
test. Two changes have been made since (section 14 of the specification):
the last issue place, for the gate-level miss of test=shaping in run 11
(run 12), and the row-buffer age limit of 8 ticks, for a class of
test=shaping that passed nothing for 4,096 cycles (run 14). The outline is
that of RTL freeze at 52% and 1.6:1: a 330.912 x 206.82 um core in a
335.232 x 211.14 um die (run 15). An ECO stage after detailed routing
repairs setup, hold, slew and capacitance on the extracted wires in every
mode, and the GDS, the views and sign-off take its database.

Closed: the specification and interface specification, the review table
(`doc/design_review.rst`, every finding with its covering run and result),
the integration notes, the Python reference model, the RTL, the
self-checking testbench (twelve runs of sixteen tests, and a sweep of them
over many random starts), the constraints of each mode, the flow from
synthesis to GDS with clock trees built for every mode and the ECO stage,
scan in 16 chains, the power grid fed from bump pads, the hand-off views
(`make views`, with the abstract and timing models committed in `views/`
and read back by `make views-check`), CI with coverage, mutants and the
sweep, and release 1.0 (commit 3c29800, run 19). The views for hand-off are
those that `make views` builds from a checkout of the release commit. The
abstract and timing models in `views/` equal them byte for byte.

Open:

- The RTL does not build one rule of the specification (section 6.5): a row
  buffer held for a channel without credit or channel tokens is not given up
  when another line needs it. A waiting row is given up by its age alone
  (8 ticks). With every class of 32 channels filled before the first credit,
  only 31 of 128 classes were ready at the first credit, since their lines
  had found every buffer held by rows of channels without credit (run 20).
  Dropped lines are read again, and the rate tests with blocked channels
  pass (test=blocked, test=workload), but the deviation is open. A change
  that builds the rule passed every RTL bench run and left all 128 classes
  ready (run 21). It stands on branch `rowbuf`. The flow took it to GDS
  with +26.1 ps of setup in its own timing (against +56.9 ps for the
  release), but it has not been signed off, so it is not in release 1.0.
- The block holds about 138,000 cells at synthesis, 2.75 times the plan's
  50,000 and within the bar of 150,000 (`runs/sizing.rst`).
- The workload's slowest channel has 1.5 M/s of margin at worst over 42
  random starts (25.9 M/s against 24.4 M/s, run 14).
- A line that restarts an empty queue can still be dropped for want of a row
  buffer (specification, section 6.5). Keeping buffers for such lines cost
  more drops elsewhere and was rejected (run 12). Giving up waiting rows
  sooner (run 14) shortens how long a row holds a buffer, not how often a
  line finds none.
- With all 32 channels backlogged, the class order differs from the model's
  lone-channel order and channels without a ready class are passed over in
  the round robin, because classes whose lines were dropped are not ready
  (run 20, the deviation above). The bench compares the class order channel
  by channel alone. The count of grants of a lone channel in a window depends
  on the class deficits at its start, so a channel's second window passes 2%
  to 10% more grants than its first whether shaped or not (run 20), and with
  a jittered memory after test=credits one second window passed 5.2% fewer.
  The bench's check that shaping costs no grant (test=in_flight, shaped at
  least 95% of unshaped) runs with a memory without jitter, and runs the
  shaped window second, which by itself gains 2.1% to 4.8%, so it would
  miss a loss of that size. The unshaped flag at
  reset is seen only in class rows above about 70, because the shaper visits
  the lower rows before the first line can arrive. The pulses of the mem OCC
  are counted only in the capture that follows no shift, and on a netlist
  with scan chains only by when the outputs change.
- The mutants check simulates a netlist that it writes, in which a
  part-select with a negative base reads as base 0. The register writes with a
  computed base are written with constant bases (same logic), so that the
  check runs; the fault of the check's simulator itself is not mended here.
- The timing models cover func only, so shift and capture at chip level are
  timed flat with the netlist; the read-back compares 16 of the 1,709 ports
  arc by arc (`runs/views.rst`).
- The SRAM macros have typical-only timing views and no layout. Paths through
  them, their power and the drop near them are estimates, and DRC and LVS take
  them as black boxes.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off checks of the design, bench, coverage and mutants, the
flow through placement with its checks, the equivalence proof of the placed
netlist, the early sign-off of the placed DEF, the four-state reset run and
the bench sweep from 10 random starts. The mutants check has a sign-off run
of its own with 12 jobs, beside the flow and the other checks. CI of commit
3097740, from a clean clone with an empty HOME and alone on the machine,
took 14.7 minutes, and that of 5c6d1bb 13.0 minutes; that of commit 6052734 took 16.1 minutes at the lowest
priority beside the three timing audits of run 18, against 33.2 minutes for
commit cace920 with every check of the sources in one run.

`make` rebuilds every result from synthesis to GDS from committed files
(about eight minutes on eight threads, and the same layout for any thread
count), through the ECO stage (`make eco`). `make views` writes the hand-off
views from the layout of `VIEW_STAGE` (`eco` by default), `make views-check`
reads each of them back (about 25 minutes), and `make signoff` builds the
views, runs the whole sign-off with ten jobs and, beside it, the project's
own checks: scan flush, OCC pulse check in zero delay and with SDF delays,
clock skew and insertion, layout figures, the four-state reset run, the
bench sweep from 20 random starts and the views check. The release run
(run 19, `SIGNOFF_FLAGS=--release`) took 3 hours 39 minutes to its verdict
at patience 5, most of it in the timing audits, which start once the nine
timing sessions have ended: start it first and run it alone. Give it `SIGNOFF_FLAGS=--record` after a change that moves the main
figures, and commit `runs/signoff.csv`. `make bench-sweep STARTS=N` runs
every bench test from zeros, all ones and N random starts on the RTL
(`tests/bench_sweep/`). `build/` is a link to a folder outside the
checkout.

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the synthesis, layout, simulation and equivalence
tools listed in `tools/README.rst`, OpenROAD, Verilator, KLayout's Python
module and Python 3 with NumPy, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `copperhead_sch` |
| `tb/` | testbench, its units, macro and cell models |
| `model/` | Python reference model and the writer of `tests/cases/` |
| `tests/` | expected results, four-state reset run, OCC pulse check, bench sweep |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | one Tcl script per layout stage, hand-off views |
| `scripts/` | own checks and figures |
| `views/` | committed abstract and timing models (generated by `make views`) |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table, run records and the recorded sign-off figures |
