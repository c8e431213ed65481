# ===========================================================================
# copperhead_sch_shift.sdc: scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk_scan -period 10000.0 [get_ports clk_scan]
create_clock -name clk_core -period 1111.0  [get_ports clk_core]
create_clock -name clk_mem  -period 1000.0  [get_ports clk_mem]

# The fab clock switch keeps its control flops on the raw clk_fab, which the
# tester may leave running, so the clock is timed here at its own period.
create_clock -name clk_fab  -period 2500.0  [get_ports clk_fab]

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Shift mode: test_mode and scan_en are high
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds the resets released while it shifts, so their paths are
# bounded in func and capture only.
set_case_analysis 1 [get_ports {rst_core_n rst_mem_n rst_fab_n}]

# The switch selects are flops that have moved to clk_scan before the first
# shift pulse, after the tester's wait of the synchronizer depth plus two
# source cycles. They are held there, so that every chain flop sees clk_scan
# alone and the source clocks reach only the switches' control flops.
set_case_analysis 0 [get_pins {u_occ_core.u_switch.u_switch/A2 u_occ_mem.u_switch.u_switch/A2
                               u_fab_clock_switch.u_switch.u_switch/A2}]
set_case_analysis 1 [get_pins {u_occ_core.u_switch.u_switch/B2 u_occ_mem.u_switch.u_switch/B2
                               u_fab_clock_switch.u_switch.u_switch/B2}]

source constraints/copperhead_sch_shared.sdc

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# Every port takes the tester's budget, 30% of clk_scan
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival clk_scan]
set inputs [get_ports {pt_in* enq_valid enq_data* gnt_ready crd_valid crd_channel* crd_count*
                        cxl_req_ready cxl_rsp_valid cxl_rsp_data* cxl_rsp_tag*
                        ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready
                        scan_in*}]
set_input_delay  {*}$scan -max 3000.0 $inputs
set_input_delay  {*}$scan -min    0.0 $inputs
set_output_delay {*}$scan -max 3000.0 [all_outputs]
set_output_delay {*}$scan -min    0.0 [all_outputs]
