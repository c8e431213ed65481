# ===========================================================================
# cts_shift.tcl: hold repair under the shift constraints after the trees
# ===========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/macro_buffers.tcl

read_db $::env(RESULTS)/cts_func.odb

set ::clock_tree_built 1
read_constraints $::env(SDC_SHIFT)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
set_wire_rc -clock -layer M5

# ---------------------------------------------------------------------------
# Hold repair
# ---------------------------------------------------------------------------

# In shift one clk_scan drives all three trees, so paths between them and
# the scan paths are checked here too. Func setup is checked again after
# global routing.
estimate_parasitics -placement
set cells_before [llength [get_cells *]]
set macro_before [macro_input_buffers]
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(RESULTS)/cts_shift_hold.rpt
foreach corner {slow fast} {
    set paths [find_timing_paths -path_delay min -corner $corner -path_group clk_scan -group_path_count 1]
    puts [format "cts: shift clk_scan %-5s hold  WNS %7.1f ps" $corner [get_property [lindex $paths 0] slack]]
}
puts "cts: shift hold cells [expr {[llength [get_cells *]] - $cells_before}],\
      [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs"
puts "cts: buffers before macro inputs [macro_input_buffers]"

write_db  $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
