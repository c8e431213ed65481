# ===========================================================================
# repair.tcl: repair of one mode after the splice, cells held
# ===========================================================================

source [file dirname [info script]]/../flow/load.tcl
source [file dirname [info script]]/../flow/macro_buffers.tcl

set mode $::env(ECO_MODE)
read_db $::env(ECO_IN)
set ::clock_tree_built 1
read_constraints $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Margins at sign-off's own extraction: setup came out 4 ps and hold 1 ps
# worse there than on the router's wires read back from SPEF
set setup_margin 5
set hold_margin  12

# ---------------------------------------------------------------------------
# Timing on the extracted wires
# ---------------------------------------------------------------------------

proc extract {} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $::env(ECO1_SPEF)
    read_spef $::env(ECO1_SPEF)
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
    puts [format "eco1: %-7s %-6s setup %7.1f ps, hold %7.1f ps, slew %d, cap %d, fanout %d" \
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
# A cell swapped to another threshold voltage keeps its wires: the three
# flavors of a cell differ only in their implant layers, with the same pin
# shapes, so the signature names the cell without its flavor.
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
    list $footprint [$inst getLocation] $pins
}

# A net is routed again only where its pins changed: a new or moved cell, a
# pin taken to another net or a cell of another size. Routing again every
# net of each changed cell took 8,480 nets in one round (attempt 15).
proc net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {} footprint
        lappend pins [list [$inst getName] [[$iterm getMTerm] getName] $footprint [$inst getLocation]]
    }
    lsort $pins
}

# Up to five rounds, each on the extracted wires of the one before, while
# setup gains: after the splice, rounds took func from -1,448 to -291, -150
# and -110 ps, since the new logic of the fetch unit needs more sizing than
# one round gives.
set rounds 5
set guides $::env(ECO_GUIDES)
set start_file [open $::env(ECO1_OUT_DIR)/start_cells.txt]
while {[gets $start_file name] >= 0} {
    set inst [$block findInst $name]
    if {$inst ne "NULL" && ![string match {*FILLER*} [[$inst getMaster] getName]]
        && ![string match {DECAP*} [[$inst getMaster] getName]]} {
        set start_cell($name) [$inst getLocation]
    }
}
close $start_file
set changed 0
for {set round 1} {$needed && $round <= $rounds} {incr round} {
    foreach inst [$block getInsts] {
        set was([$inst getName]) [signature $inst]
    }
    array unset net_was
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            set net_was([$net getName]) [net_signature $net]
        }
    }
    set cells_before [llength [get_cells *]]
    set macro_before [macro_input_buffers]

    remove_fillers
    read_guides $guides
    global_route -start_incremental

    # The start cells of 1.0 are held from here on, so that repair resizes
    # them only where they stay in place. Held after repair alone, 110 of
    # them were shifted by the repair's own legalization.
    set held {}
    foreach inst [$block getInsts] {
        if {[info exists start_cell([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend held $inst
        }
    }

    # Buffers of the start layout stay and no cone of logic is rebuilt, so
    # that the frozen placement holds: repair adds cells, resizes in place
    # and moves only the new cells, which are not held. With remapping on, a
    # round removed 26 cells.
    # Every mode holds scan_en constant, which leaves the scan-enable nets
    # without a slew check, so they are repaired with it free: new flops on
    # those nets broke sign-off's slew limit at 38 pins (run 27)
    unset_case_analysis [get_ports scan_en]
    repair_design
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
    repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal -skip_remap
    repair_timing -hold -hold_margin $hold_margin -skip_buffer_removal -skip_cell_moves

    # Only the cells that this round added move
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
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![info exists was($name)] || $was($name) ne [signature $inst]} {
            incr changed
        }
    }
    set touched {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set name [$net getName]
        if {[info exists net_was($name)] && $net_was($name) eq [net_signature $net]} continue
        dict set touched $name $net
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $::env(ECO1_OUT_DIR)/repair_${mode}_congestion.rpt
    set guides $::env(ECO1_OUT_DIR)/repair_${mode}.guide
    write_guides $guides
    detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
        -output_drc $::env(ECO1_OUT_DIR)/repair_${mode}_drc.rpt -verbose 1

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

    puts "eco1: $mode round $round cells added [expr {[llength [get_cells *]] - $cells_before}],\
          [expr {[macro_input_buffers] - $macro_before}] of them before macro inputs,\
          [dict size $touched] nets routed again"
    extract
    set after [misses]
    report after $after
    set gain [expr {[dict get $after setup] - [dict get $before setup]}]
    set needed [expr {[dict get $after setup] < $setup_margin && $gain > 1.0}]
    set before $after
}
if {$guides eq $::env(ECO_GUIDES)} {
    file copy -force $::env(ECO_GUIDES) $::env(ECO1_OUT_DIR)/repair_${mode}.guide
}
puts "eco1: $mode $changed cells new or changed"

# Fill is placed again in every round and is left out
set moved 0
set removed 0
foreach name [array names start_cell] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr removed
    } elseif {[$inst getLocation] ne $start_cell($name)} {
        incr moved
    }
}
puts "eco1: $mode start cells moved $moved, removed $removed"

report_checks -path_delay max -corner slow -group_path_count 5 -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $::env(ECO1_OUT_DIR)/repair_${mode}_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -format full_clock_expanded \
    -digits 1 > $::env(ECO1_OUT_DIR)/repair_${mode}_hold.rpt
write_db $::env(ECO_OUT)
if {[info exists ::env(ECO_DEF)]} {
    write_def $::env(ECO_DEF)
    write_verilog $::env(ECO_VERILOG)
}
