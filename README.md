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

**This design is not signed off.** The layout below is routed, but the whole
sign-off has not yet given a verdict, and the open items are listed in
`tb/pending`.

![Routed layout, coloured by unit](doc/images/layout.png)

The picture shows the routed layout of RTL 942000d (330.5 x 207.4 um die):
the four head-cache banks across the middle, the five register files on the
north edge, fetch (orange) to the west, enqueue (magenta) and the class stage
and shaper (blues) to the south and east. It is drawn by
`scripts/layout_picture.py` from the routed DEF.

## Targets and results

The table compares the specification's targets with the latest measured
figures and names the run that gave each. Records are in `runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained grant rate (`bench_grant_mps`) | at least 781 M/s | 898 M/s | bench on RTL 942000d |
| Rate of each 100 Gb/s channel in the workload | at least 24.4 M/s | 22.3 M/s (missed) | bench on RTL 942000d |
| Testbench runs | 12 of 12 pass | 9 of 12 pass | bench on RTL 942000d |
| Standard cells at synthesis | about 50,000 (bar 150,000) | 136,633 | synthesis of RTL 942000d |
| Macro area | 12,500 to 12,650 um2 | 12,576 um2 | layout figures, first whole sign-off |
| Setup at SS, clk_core, after global routing | within about 5% (-55 ps) | +20.3 ps | flow on RTL 942000d |
| Setup at SS, clk_mem, after global routing | within about 5% (-50 ps) | +19.1 ps | flow on RTL 942000d |
| Hold at FF after the clock tree | met | +10.1 ps | flow on RTL 942000d |
| Setup, hold in func at sign-off | met | +30.1 ps, +6.4 ps | first whole sign-off (RTL 0033952) |
| Hold in shift at sign-off | met | -312 ps (missed) | first whole sign-off (RTL 0033952) |
| Clock insertion delay, port to flop | at most 420 ps | 464 ps func, 485 ps shift (missed) | clock check, first whole sign-off |
| Clock skew per domain | at most 80 ps | 46 ps | clock check, first whole sign-off |
| SLVT share of cells | at most 35% | 7.0% | layout figures, first whole sign-off |
| Router violations | 0 | 0 | flow on RTL 942000d |
| Scan chains flushed | 16 of 16 | 16 of 16 | scan flush, first whole sign-off |
| Utilization at RTL freeze | 52% | 53.7% (no freeze yet) | layout figures, first whole sign-off |
| Static IR drop, OCC pulse simulation, DRC, LVS | see the specification | not yet run to a verdict | |

The figures of this README come from commit 942000d (RTL) and the run records
named above; the first whole sign-off ran on the layout of commit e057fbc.

## What is closed and what is open

Closed: the specification (`doc/specification.rst`), the interface
specification with every port, register, field and state word
(`doc/interface.rst`), the review table (`doc/design_review.rst`), integration
notes, the Python reference model (`model/`), the whole RTL (`rtl/`), the
self-checking testbench with twelve runs (`tb/`), constraints for each mode
(`constraints/`), the flow from synthesis to GDS (`flow/`, `Makefile`), CI, the
sizing record and placed timing within 5% of both fast clocks.

Open:

- Three bench runs fail (`tb/pending`): the workload's slowest channel is
  below 24.4 M/s, and two register checks (backlog saturation, credit count)
  fail for a cause not yet settled between bench timing and RTL. Mutants and
  coverage join CI once the bench passes.
- The cell count is 2.7 times the plan's 50,000. No `TRACKER_ENTRIES` value in
  48 to 128 comes near it (`runs/sizing.rst`); the parameter stays at 64.
- The core clock tree is about 45 ps over the 420 ps insertion limit, and shift
  mode misses hold where the three trees meet on `clk_scan`.
- The whole sign-off has not yet reached a verdict; its partial results are in
  `runs/signoff_first.rst`. The gate-level OCC simulation, IR drop and power
  have not run. RTL freeze is not declared.

## Building and testing

The test command, which CI runs, is:

    make ci

It runs the sign-off checks of the design and bench, the flow through
placement with its checks, the equivalence proof of the placed netlist, the
early sign-off of the placed DEF and the four-state reset run. `make` rebuilds
every result from synthesis to GDS from committed files (about ten minutes on
eight threads), and `make signoff` adds the whole sign-off and the project's
own scripts (scan flush, clock check, layout figures, reset run). `build/` is
a link to a folder outside the checkout.

The project needs the `signoff` command (the project's sign-off; only SIGNOFF
PASS counts as signed off), the synthesis, layout, simulation and
equivalence tools listed in `tools/README.rst`, OpenROAD, Verilator, KLayout's
Python module and Python 3 with NumPy, with the ASAP7 platform in
`$FLOW_HOME/platforms/asap7`.

## Contents

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module per file, top `copperhead_sch` |
| `tb/` | testbench, its units, macro and cell models, open items |
| `model/` | Python reference model and the writer of `tests/cases/` |
| `tests/` | expected results, four-state reset run |
| `constraints/` | SDC for func, shift and capture |
| `flow/` | one Tcl script per layout stage |
| `scripts/` | own checks and figures |
| `signoff/` | sign-off configuration and the specification's locked limits |
| `tools/` | tool commands, synthesis script, versions |
| `doc/` | specification, interface, review, integration notes |
| `runs/` | run table and run records |
