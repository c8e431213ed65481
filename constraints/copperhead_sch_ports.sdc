# ===========================================================================
# copperhead_sch_ports.sdc: interface budgets at speed (func, capture)
# ===========================================================================
# Budgets count from the mean clock arrival at the registers. The mode's file
# sets fab_clock, the clock of the AHB flops in that mode.

source /opt/signoff/sdc.tcl

set core [at_mean_arrival clk_core]
set mem  [at_mean_arrival clk_mem]
set fab  [at_mean_arrival $fab_clock]

# ---------------------------------------------------------------------------
# clk_core: pass-through, enqueue, grant, credits
# ---------------------------------------------------------------------------

set_input_delay  {*}$core -max 555.0 [get_ports pt_in*]
set_input_delay  {*}$core -min   0.0 [get_ports pt_in*]
set_output_delay {*}$core -max 555.0 [get_ports pt_out*]
set_output_delay {*}$core -min   0.0 [get_ports pt_out*]

set_input_delay  {*}$core -max 500.0 [get_ports {enq_valid enq_data*}]
set_input_delay  {*}$core -min   0.0 [get_ports {enq_valid enq_data*}]
set_output_delay {*}$core -max 500.0 [get_ports enq_ready]
set_output_delay {*}$core -min   0.0 [get_ports enq_ready]

set_input_delay  {*}$core -max 444.0 [get_ports {gnt_ready crd_valid crd_channel* crd_count*}]
set_input_delay  {*}$core -min   0.0 [get_ports {gnt_ready crd_valid crd_channel* crd_count*}]
set_output_delay {*}$core -max 444.0 [get_ports {gnt_valid gnt_data* crd_ready}]
set_output_delay {*}$core -min   0.0 [get_ports {gnt_valid gnt_data* crd_ready}]

# ---------------------------------------------------------------------------
# clk_mem: CXL.mem request and response
# ---------------------------------------------------------------------------

set_input_delay  {*}$mem -max 500.0 [get_ports {cxl_req_ready cxl_rsp_valid cxl_rsp_data* cxl_rsp_tag*}]
set_input_delay  {*}$mem -min   0.0 [get_ports {cxl_req_ready cxl_rsp_valid cxl_rsp_data* cxl_rsp_tag*}]
set_output_delay {*}$mem -max 450.0 [get_ports {cxl_req_valid cxl_req_data* cxl_rsp_ready}]
set_output_delay {*}$mem -min   0.0 [get_ports {cxl_req_valid cxl_req_data* cxl_rsp_ready}]

# ---------------------------------------------------------------------------
# AHB-Lite slave
# ---------------------------------------------------------------------------

set ahb_inputs  {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hwdata* ahb_hready}
set ahb_outputs {ahb_hrdata* ahb_hreadyout ahb_hresp}
set_input_delay  {*}$fab -max 1000.0 [get_ports $ahb_inputs]
set_input_delay  {*}$fab -min    0.0 [get_ports $ahb_inputs]
set_output_delay {*}$fab -max 1000.0 [get_ports $ahb_outputs]
set_output_delay {*}$fab -min    0.0 [get_ports $ahb_outputs]
