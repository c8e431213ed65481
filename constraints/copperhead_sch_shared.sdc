# ===========================================================================
# copperhead_sch_shared.sdc: environment, margins and derates of every mode
# ===========================================================================
# Units are ps and fF, as in the ASAP7 libraries.

# ---------------------------------------------------------------------------
# Uncertainty
# ---------------------------------------------------------------------------

foreach {clock setup} {clk_core 33.4  clk_mem 30.0  clk_fab 75.0  clk_scan 300.0} {
    set found [get_clocks -quiet $clock]
    if {[llength $found]} {
        set_clock_uncertainty -setup $setup $found
        set_clock_uncertainty -hold  8.0    $found
    }
}

# ---------------------------------------------------------------------------
# On-chip variation
# ---------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# Both macros have a typical view only, so their delays carry 10%
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram7_256x256 */fakeregfile_128x64}]

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4.0 [all_outputs]
