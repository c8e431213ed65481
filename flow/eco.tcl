# ===========================================================================
# eco.tcl: repair of one mode on the routed, extracted layout
# ===========================================================================

source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/macro_buffers.tcl

set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Margins at sign-off's own extraction: setup came out up to 4 ps and hold
# 1 ps worse there than on the router's wires read back from SPEF. Setup is
# repaired to 15 ps, since a path left at 6 ps in capture was repaired in no
# other mode.
set setup_margin 15
set hold_margin  12

# ---------------------------------------------------------------------------
# Timing on the extracted wires
# ---------------------------------------------------------------------------

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(ECO_SPEF)
    read_spef $::env(ECO_SPEF)
}

proc misses {} {
    dict create \
        setup [expr {[sta::worst_slack_cmd max] * 1e12}] \
        hold  [expr {[sta::worst_slack_cmd min] * 1e12}] \
        slew  [sta::max_slew_violation_count] \
        cap   [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]
}

proc report {when figures} {
    puts [format "eco: %-7s %-6s setup %7.1f ps, hold %7.1f ps, slew %d, cap %d, fanout %d" \
        $::mode $when [dict get $figures setup] [dict get $figures hold] \
        [dict get $figures slew] [dict get $figures cap] [dict get $figures fanout]]
}

extract
set before [misses]
report before $before

set needed [expr {[dict get $before setup] < $setup_margin
                  || [dict get $before hold] < $hold_margin
                  || [dict get $before slew] + [dict get $before cap] + [dict get $before fanout] > 0}]

# ---------------------------------------------------------------------------
# Repair and incremental routing
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $pins
}

set changed 0
if {$needed} {
    foreach inst [$block getInsts] {
        set was([$inst getName]) [signature $inst]
    }
    set cells_before [llength [get_cells *]]
    set macro_before [macro_input_buffers]

    remove_fillers
    read_guides $::env(ECO_GUIDES)
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $setup_margin
    repair_timing -hold -hold_margin $hold_margin

    # Only new and resized cells move
    set held {}
    foreach inst [$block getInsts] {
        if {[info exists was([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }
    detailed_placement
    foreach inst $held {
        $inst setPlacementStatus PLACED
    }

    # Nets whose pins changed lose their wires and are routed again
    set touched {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[info exists was($name)] && $was($name) eq [signature $inst]} continue
        incr changed
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(ECO_OUT_DIR)/eco_${mode}_congestion.rpt
    write_guides $::env(ECO_OUT_DIR)/eco_${mode}.guide
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $::env(ECO_OUT_DIR)/eco_${mode}_drc.rpt -verbose 1

    # Fill of each Vt flavor's implant
    set fill {}
    foreach flavor {R L SL} {
        foreach cell {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
            lappend fill ${cell}_ASAP7_75t_$flavor
        }
    }
    filler_placement $fill
    global_connect
    check_placement -verbose

    puts "eco: $mode cells added [expr {[llength [get_cells *]] - $cells_before}],\
          [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs,\
          [dict size $touched] nets routed again"
    extract
    report after [misses]
} else {
    file copy -force $::env(ECO_GUIDES) $::env(ECO_OUT_DIR)/eco_${mode}.guide
}
puts "eco: $mode $changed cells new or changed"

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(ECO_OUT_DIR)/eco_${mode}_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(ECO_OUT_DIR)/eco_${mode}_hold.rpt
write_db $::env(ECO_OUT)
if {[info exists ::env(ECO_DEF)]} {
    write_def $::env(ECO_DEF)
    write_verilog $::env(ECO_VERILOG)
}
