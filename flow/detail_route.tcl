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

write_db  $::env(RESULTS)/route.odb
write_def $::env(RESULTS)/route.def
write_verilog $::env(RESULTS)/route.v
