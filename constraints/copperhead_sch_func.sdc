# ===========================================================================
# copperhead_sch_func.sdc: functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_core -period 1111.0 [get_ports clk_core]
create_clock -name clk_mem  -period 1000.0 [get_ports clk_mem]
create_clock -name clk_fab  -period 2500.0 [get_ports clk_fab]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Functional mode: test_mode and scan_en are low, and the tester holds
# clk_scan low, so both OCCs and the fab clock switch pass their source clock.
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports clk_scan]

source constraints/copperhead_sch_shared.sdc

# ---------------------------------------------------------------------------
# Interfaces
# ---------------------------------------------------------------------------

set fab_clock clk_fab
source constraints/copperhead_sch_ports.sdc

# Scan ports take the tester's budget, 30% of the clock of their chain's
# domain: chains 0 to 12 clk_core, 13 and 14 clk_mem, 15 clk_fab.
set core_scan {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
               scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12]
               scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
               scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12]}
set mem_scan  {scan_in[13] scan_in[14] scan_out[13] scan_out[14]}
set fab_scan  {scan_in[15] scan_out[15]}
foreach {clock budget ports} [list \
        clk_core  333.3 $core_scan \
        clk_mem   300.0 $mem_scan \
        clk_fab   750.0 $fab_scan] {
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    set_input_delay  {*}[at_mean_arrival $clock] -max $budget $inputs
    set_input_delay  {*}[at_mean_arrival $clock] -min 0.0     $inputs
    set_output_delay {*}[at_mean_arrival $clock] -max $budget $outputs
    set_output_delay {*}[at_mean_arrival $clock] -min 0.0     $outputs
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# The resets are asserted asynchronously. They reach the reset synchronizers
# and the gates on each port's valid and ready, so they are bounded to one
# clk_mem period and get no hold check.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports {rst_core_n rst_mem_n rst_fab_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_mem_n rst_fab_n}]

# ahb_hreadyout and ahb_hresp have an output delay of the whole 1.0 ns reset
# budget, so the path from rst_fab_n is bounded to the B pin of each one's
# last gate (a kit cell that rst_fab_n alone enters there). Only that gate
# and its wire to the pin are left out of the bound.
set_max_delay 1000.0 -ignore_clock_latency -from [get_ports rst_fab_n] -to [get_pins {u_hreadyout_gate/B u_hresp_gate/B}]

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

# Request FIFO and reset handshake from core to mem: Gray pointers into
# two-flop synchronizers, and FIFO words read only behind them, bounded to
# one clk_mem period.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_mem]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_mem]

# Response FIFO and reset handshake from mem to core, bounded alike
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_mem] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_mem] -to [get_clocks clk_core]

# Register bridge from fab to core: held request words behind a synchronized
# toggle, bounded to one clk_mem period like every crossing.
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_fab] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]

# Register bridge from core to fab: acknowledge toggle, read data and the
# core reset status, bounded alike
set_max_delay 1000.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fab]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
