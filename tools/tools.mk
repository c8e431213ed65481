# ===========================================================================
# tools.mk: the tools behind each step and their commands
# ===========================================================================

# ---------------------------------------------------------------------------
# Tools
# ---------------------------------------------------------------------------

SYNTH       := gatesyn
PNR         := laypnr
SIM         := poppy
EQUIV       := eqcheck

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# Called with OUT_DIR SDC FILE...
SYNTH_RUN    = $(SYNTH) tools/synth.tcl

# Reference for the equivalence check: the RTL as word-level cells, without
# the scan outputs that only the layout drives. Called with -o FILE FILE...
SYNTH_REF    = $(SYNTH) ref --top $(TOP) --threads $(THREADS) \
               $(addprefix --lib ,$(SLOW_LIBS) $(MACRO_SLOW_LIBS)) --remove-port scan_out

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

# Called with SCRIPT
PNR_RUN      = $(PNR) -exit

# ---------------------------------------------------------------------------
# Equivalence
# ---------------------------------------------------------------------------

# Called with JOB, from the job's own folder
EQUIV_RUN    = $(EQUIV) --config

# ---------------------------------------------------------------------------
# Simulation
# ---------------------------------------------------------------------------

# Four-state run of a file list. Called with LIST TOP
SIM_RUN      = $(SIM) sim -f

# Four-state run from a random start, for tests/reset_xcheck/run.sh. Called
# with the bench's top, then -f LIST
SIM_FOUR_STATE := $(SIM) sim --seed 1 --threads 2 --top
export SIM_FOUR_STATE

# Two-state runs of the RTL bench from many random starts, as sign-off's
# simulator gives them, for tests/bench_sweep/run.sh
SIM_TWO_STATE := verilator
export SIM_TWO_STATE
