# ===========================================================================
# cts_repair.tcl: repair under the functional constraints after the trees
# ===========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/macro_buffers.tcl

read_db $::env(RESULTS)/cts_trees.odb

# Port budgets count from the mean arrival of the built trees
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Electrical repair
# ---------------------------------------------------------------------------

# Every mode holds scan_en and test_mode constant, and the timer then gives
# the nets behind them no slew, so no repair sees them: the scan enable tree
# and the switch selects, whose switches the tree builder has moved toward
# their trees. Sign-off checks slew on constant nets too, so the electrical
# repair runs with both ports free.
estimate_parasitics -placement
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
detailed_placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
set cells_before [llength [get_cells *]]
set macro_before [macro_input_buffers]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(RESULTS)
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/cts_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $reports/cts_hold.rpt
report_clock_skew -digits 1 > $reports/cts_skew.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/cts_electrical.rpt
foreach clock {clk_core clk_mem clk_fab} {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock -group_path_count 1]
        set worst [get_property [lindex $paths 0] slack]
        puts [format "cts: func  %-8s %-5s %s WNS %7.1f ps" $clock $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst]
    }
}
puts "cts: func hold cells [expr {[llength [get_cells *]] - $cells_before}],\
      [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs"
report_design_area

write_db $::env(RESULTS)/cts_func.odb
