# ===========================================================================
# write_sdf.tcl: slow-corner SDF of the routed layout
# ===========================================================================
# Environment: LAYOUT (routed .odb), SPEF (written here when missing), SDF

source [file dirname [info script]]/../../flow/load.tcl

read_db $::env(LAYOUT)

# Parasitics
if {![file exists $::env(SPEF)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# Functional constraints with the built trees
set ::clock_tree_built 1
read_constraints constraints/copperhead_sch_func.sdc
set_propagated_clock [all_clocks]

write_sdf -corner slow -divider . $::env(SDF)
puts "occ sim: SDF of the slow corner in $::env(SDF)"
