# ===========================================================================
# cts.tcl: clock trees, hold repair and timing after the tree
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS)/place.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The platform's clock wire estimate is M1-like. The trunks run on M5 and
# above, so the tree is built and timed with M5's values.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
    -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set_propagated_clock [all_clocks]

# Port budgets now count from the mean arrival of the built tree
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
detailed_placement

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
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
foreach clock {clk_core clk_mem clk_fab} {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock -group_path_count 1]
        set worst [get_property [lindex $paths 0] slack]
        puts [format "cts: %-8s %-5s %s WNS %7.1f ps" $clock $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst]
    }
}
report_design_area

write_db  $::env(RESULTS)/cts.odb
write_def $::env(RESULTS)/cts.def
