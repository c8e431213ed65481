# ===========================================================================
# checks.mk: commands of the checks on the routed design
# ===========================================================================

# Kept apart from tools.mk, whose content is an input of synthesis

# ---------------------------------------------------------------------------
# Scan flush
# ---------------------------------------------------------------------------

# Two-state run from a random start. Called with LIST
SIM_SCAN     = $(SIM) sim --top scan_flush_tb --seed 1 --threads 4 \
               --two-state=random:1 --two-state-module $(TOP) -f

# ---------------------------------------------------------------------------
# OCC pulses
# ---------------------------------------------------------------------------

# Two-state run from a random start, zero delay. Called with LIST, then the
# bench's plusargs
SIM_OCC      = $(SIM) sim --top occ_tb --seed 1 --threads 2 \
               --two-state=random:1 --two-state-module $(TOP) -f

# Four-state run with the slow-corner SDF on the DUT and the timing checks
# off, since the synchronizers' first stages take asynchronous inputs.
# Called with the SDF joined on, then -f LIST and the bench's plusargs
SIM_OCC_TIMED = $(SIM) sim --top occ_tb --seed 1 --threads 2 -notimingchecks \
               -sdf max:occ_tb.dut=
