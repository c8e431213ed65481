# ===========================================================================
# write_views.tcl: hand-off views of the routed block
# ===========================================================================

source [file dirname [info script]]/load.tcl

set views $::env(VIEWS)
set top $::env(TOP)
set view $::env(VIEW)
file mkdir $views

read_db $::env(RESULTS)/route.odb

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {![file exists $views/$top.spef]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $views/$top.spef
}
read_spef $views/$top.spef
set ::clock_tree_built 1

# ---------------------------------------------------------------------------
# Constraints of one mode, as read
# ---------------------------------------------------------------------------

if {$view eq "sdc"} {
    read_constraints constraints/${top}_$::env(MODE).sdc
    set_propagated_clock [all_clocks]
    write_sdc -no_timestamp $views/${top}_$::env(MODE).sdc
}

# ---------------------------------------------------------------------------
# Timing model of one corner
# ---------------------------------------------------------------------------

# The model is written in a session of one corner: with both loaded, the
# fast view took the slow clock-to-output. The port budget's driving cell is
# left out of every arc, since the parent drives the ports with its own.
if {$view eq "model"} {
    rename set_driving_cell kept_set_driving_cell
    proc set_driving_cell {args} {}
    read_constraints constraints/${top}_func.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -corner $::env(CORNERS) -library_name ${top}_$::env(CORNERS) \
        $views/${top}_$::env(CORNERS).lib
}

# ---------------------------------------------------------------------------
# Abstract and netlist
# ---------------------------------------------------------------------------

if {$view eq "abstract"} {
    write_abstract_lef -bloat_occupied_layers $views/$top.lef
    write_verilog -remove_cells {*FILLER* *DECAP* TAPCELL*} $views/$top.v
}
puts "views: $view written to $views"
