# ===========================================================================
# global_route_shift.tcl: hold repair under shift on the global routes
# ===========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/macro_buffers.tcl

read_db $::env(RESULTS)/global_route_func.odb
read_guides $::env(RESULTS)/global_route_func.guide
set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
global_route -start_incremental
set cells_before [llength [get_cells *]]
set macro_before [macro_input_buffers]
repair_timing -hold -hold_margin 10
detailed_placement
global_route -end_incremental -congestion_report_file $::env(RESULTS)/congestion_shift.rpt
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -global_routing
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(RESULTS)/global_route_shift_hold.rpt
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -path_group clk_scan -group_path_count 1]
    puts [format "global route: shift clk_scan %-5s hold  WNS %7.1f ps" $corner [get_property [lindex $paths 0] slack]]
}
puts "global route: shift hold cells [expr {[llength [get_cells *]] - $cells_before}],\
      [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs"
puts "global route: buffers before macro inputs [macro_input_buffers]"

write_db $::env(RESULTS)/global_route.odb
write_guides $::env(RESULTS)/global_route.guide
