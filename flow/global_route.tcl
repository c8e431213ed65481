# ===========================================================================
# global_route.tcl: global routing and functional repair on its wires
# ===========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/macro_buffers.tcl

read_db $::env(RESULTS)/cts.odb
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

global_route -congestion_report_file $::env(RESULTS)/congestion.rpt -verbose

# ---------------------------------------------------------------------------
# Repair on routed wire estimates
# ---------------------------------------------------------------------------

# scan_en and test_mode are freed for the electrical repair, as after the
# clock trees
estimate_parasitics -global_routing
global_route -start_incremental
unset_case_analysis [get_ports {scan_en test_mode}]
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]
repair_timing -setup -setup_margin 0
set cells_before [llength [get_cells *]]
set macro_before [macro_input_buffers]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion_repaired.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/global_route_paths.rpt
foreach clock {clk_core clk_mem clk_fab} {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock -group_path_count 1]
        set worst [get_property [lindex $paths 0] slack]
        puts [format "global route: func  %-8s %-5s %s WNS %7.1f ps" $clock $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst]
    }
}
puts "global route: func hold cells [expr {[llength [get_cells *]] - $cells_before}],\
      [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs"

write_db $::env(RESULTS)/global_route_func.odb
write_guides $::env(RESULTS)/global_route_func.guide
