# ===========================================================================
# place.tcl: global placement, scan stitching, repair and legal placement
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS)/scan.odb
read_constraints $::env(SDC)
source $platform/setRC.tcl

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# ---------------------------------------------------------------------------
# First placement and scan chains
# ---------------------------------------------------------------------------

set density 0.62
global_placement -density $density -skip_initial_place
source [file dirname [info script]]/scan_stitch.tcl

# Every endpoint is timed, the scan inputs of the stitched flops included
with_output_to_variable unconstrained {check_setup -unconstrained_endpoints -verbose}
if {[regexp {There (?:are|is) (\d+) unconstrained endpoint} $unconstrained -> count]} {
    puts $unconstrained
    error "place: $count unconstrained endpoints"
}

# ---------------------------------------------------------------------------
# Timing-driven placement and repair
# ---------------------------------------------------------------------------

global_placement -incremental -timing_driven -density $density

estimate_parasitics -placement
buffer_ports -inputs -outputs

# Each port keeps the one buffer that buffer_ports gave it. Repair once split
# rst_core_n's net between a new buffer and the reset synchronizer's pins,
# which left the port without a buffer of its own.
set kept 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} continue
    set master [[[lindex $iterms 0] getInst] getMaster]
    if {![string match BUF* [$master getName]]} continue
    $net setDoNotTouch 1
    incr kept
}
puts "place: $kept port nets kept on their buffers"
repair_design
detailed_placement

estimate_parasitics -placement
repair_timing -setup -setup_margin 0
detailed_placement
optimize_mirroring
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports and results
# ---------------------------------------------------------------------------

estimate_parasitics -placement
set reports $::env(RESULTS)
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/place_paths.rpt
report_worst_slack -max -digits 1 > $reports/place_slack.rpt
report_tns -digits 1 >> $reports/place_slack.rpt
foreach clock {clk_core clk_mem clk_fab} {
    set paths [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 1]
    set worst [get_property [lindex $paths 0] slack]
    set total 0.0
    foreach path [find_timing_paths -path_delay max -corner slow -path_group $clock -group_path_count 100000 -slack_max 0] {
        set total [expr {$total + [get_property $path slack]}]
    }
    puts [format "place: %-8s WNS %7.1f ps  TNS %9.1f ps" $clock $worst $total]
}
report_design_area

write_db  $::env(RESULTS)/place.odb
write_def $::env(RESULTS)/place.def
write_verilog $::env(RESULTS)/place.v
