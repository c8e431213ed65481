# ===========================================================================
# detail_route.tcl: detailed routing, fill and the routed database
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS)/global_route.odb
read_guides $::env(RESULTS)/global_route.guide
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(RESULTS)/route_drc.rpt -verbose 1

# ---------------------------------------------------------------------------
# Fill
# ---------------------------------------------------------------------------

# Each Vt flavor needs fill of its own implant
set fill {}
foreach flavor {R L SL} {
    foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
        lappend fill ${cell}_ASAP7_75t_$flavor
    }
}
filler_placement $fill
global_connect
check_placement -verbose

# ---------------------------------------------------------------------------
# Functional timing on the extracted wires
# ---------------------------------------------------------------------------

# The last repair ran under shift, so func is timed once more here. The
# wires are read back from SPEF, as sign-off reads them: timed straight
# after extraction, the same wires gave hold 48 ps worse and setup 69 ps
# better.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(RESULTS)/route.spef
read_spef $::env(RESULTS)/route.spef
report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(RESULTS)/route_paths.rpt
foreach clock {clk_core clk_mem clk_fab} {
    foreach {side corner} {max slow min fast} {
        set paths [find_timing_paths -path_delay $side -corner $corner -path_group $clock -group_path_count 1]
        set worst [get_property [lindex $paths 0] slack]
        puts [format "route: func  %-8s %-5s %s WNS %7.1f ps" $clock $corner [expr {$side eq "max" ? "setup" : "hold "}] $worst]
    }
}

write_db  $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
write_verilog $::env(RESULTS)/route.v
