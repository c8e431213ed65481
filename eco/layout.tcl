# ===========================================================================
# layout.tcl: the netlist change spliced into 1.0's final layout
# ===========================================================================

source [file dirname [info script]]/../flow/load.tcl

read_db $::env(ECO1_START)
set ::clock_tree_built 1
read_constraints $::env(SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set db [ord::get_db]

# Names in the change list are those of the netlist. The database escapes
# the brackets of names that were escaped identifiers there.
proc find {kind name} {
    set object [$::block find$kind $name]
    if {$object eq "NULL"} {
        set object [$::block find$kind [string map {[ \\[ ] \\]} $name]]
    }
    if {$object eq "NULL"} {
        error "eco1: no [string tolower $kind] $name in the start layout"
    }
    return $object
}

proc net_of {name} {
    if {[info exists ::new_nets($name)]} {
        return $::new_nets($name)
    }
    return [find Net $name]
}

# Start cells by name, to tell new and changed cells later
proc signature {inst} {
    set pins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [[$inst getMaster] getName] [$inst getLocation] $pins
}
foreach inst [$block getInsts] {
    set start([$inst getName]) [signature $inst]
}

read_guides $::env(ECO1_GUIDES)
global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist change
# ---------------------------------------------------------------------------

set touched {}
set removed {}
set added {}
set flops {}
set moved 0

set change [open $::env(ECO1_CHANGE)]
while {[gets $change line] >= 0} {
    set fields [regexp -all -inline {\S+} $line]
    if {![llength $fields]} continue
    set fields [lassign $fields command name]
    switch -- $command {
        remove {
            set inst [find Inst $name]
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net ne "NULL" && ![$net isSpecial]} {
                    dict set touched [$net getName] 1
                }
            }
            lappend removed $name
            odb::dbInst_destroy $inst
        }
        net {
            set new_nets($name) [odb::dbNet_create $block $name]
            dict set touched $name 1
        }
        cell - flop {
            set master_name [lindex $fields 0]
            set pins [lrange $fields 1 end]
            # New registers become scan flops, as the scan swap made 1.0's
            set clock_like {}
            if {$command eq "flop"} {
                if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} {
                    error "eco1: $name is a $master_name, which has no scan twin"
                }
                set master_name SDFHx${drive}_ASAP7_75t_$flavor
            }
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} {
                error "eco1: no cell $master_name for $name"
            }
            # Escaped as the start cells' names are, so that a DEF reader
            # pairs the new cells' pins with their SPEF names
            set inst [odb::dbInst_create $block $master [string map {[ \\[ ] \\]} $name]]
            foreach pin $pins {
                lassign [split $pin =] pin_name net_name
                if {$pin_name eq "CLOCK_LIKE"} {
                    set clock_like $net_name
                    continue
                }
                set net [net_of $net_name]
                [$inst findITerm $pin_name] connect $net
                dict set touched [$net getName] 1
            }
            lappend added $inst
            if {$command eq "flop"} {
                lappend flops [list $inst [find Inst $clock_like]]
            }
        }
        move {
            lassign $fields pin_name net_name
            set iterm [[find Inst $name] findITerm $pin_name]
            set old [$iterm getNet]
            if {$old ne "NULL"} {
                dict set touched [$old getName] 1
            }
            $iterm disconnect
            set net [net_of $net_name]
            $iterm connect $net
            dict set touched [$net getName] 1
            incr moved
        }
        default {
            error "eco1: unknown change '$line'"
        }
    }
}
close $change
puts "eco1: [llength $added] cells added ([llength $flops] flops), [llength $removed] removed, $moved pins moved"

# Nets left with no pin at all go
set emptied 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
        odb::dbNet_destroy $net
        dict unset touched $name
        incr emptied
    }
}
puts "eco1: $emptied nets left without pins removed"

# ---------------------------------------------------------------------------
# Placement of the new cells
# ---------------------------------------------------------------------------

# Each new cell starts at the mean of the placed cells on its nets, new
# cells counting with their last estimate. Nets of high fanout (clock,
# scan enable, broadcast selects) pull nothing.
set max_pull_fanout 24
set core [$block getCoreArea]
set centre [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
foreach inst $added {
    set estimate($inst) {}
}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $added {
        set sum_x 0.0
        set sum_y 0.0
        set count 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND}} continue
            set pins [$net getITerms]
            if {[llength $pins] > $max_pull_fanout} continue
            foreach other $pins {
                set neighbour [$other getInst]
                if {$neighbour eq $inst} continue
                if {[info exists estimate($neighbour)]} {
                    if {![llength $estimate($neighbour)]} continue
                    lassign $estimate($neighbour) x y
                } else {
                    lassign [$neighbour getLocation] x y
                }
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
        if {$count} {
            set estimate($inst) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
        }
    }
}

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
foreach inst $added {
    if {![llength $estimate($inst)]} {
        set estimate($inst) $centre
    }
    lassign $estimate($inst) x y
    set x [expr {int($x / $site_width) * $site_width}]
    set y [expr {int($y / $row_height) * $row_height}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Fill makes room, and every start cell is held while the new cells are
# spread from their estimates by the global placer and legalized. Left at
# their estimates, the 2,000 new cells of the fetch unit piled up, and the
# incremental route kept 3,251 tracks of overflow there. The padding keeps
# a site free beside each new cell, for its pins. Fill goes back into the
# gaps after routing.
remove_fillers
set held {}
foreach inst [$block getInsts] {
    if {[info exists start([$inst getName])] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
global_placement -incremental -density 0.6
set_placement_padding -instances $added -left 1 -right 1
detailed_placement
set_placement_padding -instances $added -left 0 -right 0
foreach inst $held {
    $inst setPlacementStatus PLACED
}
set displacement 0.0
foreach inst $added {
    lassign $estimate($inst) x y
    lassign [$inst getLocation] placed_x placed_y
    set displacement [expr {$displacement + abs($placed_x - $x) + abs($placed_y - $y)}]
}
puts [format "eco1: new cells placed %.2f um from their estimates on average" \
    [expr {$displacement / max(1, [llength $added]) / [$block getDbUnitsPerMicron]}]]

# ---------------------------------------------------------------------------
# Buffers for new loads on start nets
# ---------------------------------------------------------------------------

# The new logic reads the root of 1.0's buffer trees, often far from where
# its cells stand. A start net that gains new loads far from its driver, or
# many of them, feeds them through a buffer of its own beside the driver, so
# that 1.0's driver sees one pin more and not the new wire; more than
# group_size new loads are split in halves by place until each group has a
# buffer at its centre. Without this (attempt 13), repair fed the tracker's
# 64 new discard gates from 1.0's check logic, 330 um away, on one net
# behind a chain of two buffers, two new loads 140 um from a NAND2 on the
# same path slowed its net to a slew of 137 ps, and setup at SS missed by
# 47.4 ps in the flow's timing. Repair sizes these buffers and buffers the
# long wires behind them.
set fan_distance 30.0
set fan_count    8
set group_size   16
set fan_buffer   [$db findMaster BUFx4f_ASAP7_75t_SL]
set dbu          [$block getDbUnitsPerMicron]

proc centre_of {iterms} {
    set sum_x 0.0
    set sum_y 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# Halves by place, along the wider side, down to groups of at most size
proc split_by_place {iterms size} {
    if {[llength $iterms] <= $size} {
        return [list $iterms]
    }
    set xs {}
    set ys {}
    set keyed {}
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        lappend xs $x
        lappend ys $y
        lappend keyed [list $x $y $iterm]
    }
    set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set index [expr {$width >= $height ? 0 : 1}]
    set sorted [lmap entry [lsort -real -index $index $keyed] {lindex $entry 2}]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
           [split_by_place [lrange $sorted $half end] $size]
}

set fan_cells {}
proc fan_buffer {net iterms location} {
    set index [llength $::fan_cells]
    set inst [odb::dbInst_create $::block $::fan_buffer eco1_fan_$index]
    set out [odb::dbNet_create $::block eco1_fan_net_$index]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $out
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    lassign $location x y
    $inst setLocation [expr {int($x / $::site_width) * $::site_width}] \
        [expr {int($y / $::row_height) * $::row_height}]
    $inst setPlacementStatus PLACED
    lappend ::fan_cells $inst
    set ::fan_cell([$inst getName]) 1
    dict set ::touched [$net getName] 1
    dict set ::touched [$out getName] 1
    return $out
}

set fan_nets 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {CLOCK POWER GROUND SCAN}} continue
    set driver ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {![info exists start([[$iterm getInst] getName])]} {
            lappend new_loads $iterm
        }
    }
    if {$driver eq "" || ![info exists start([$driver getName])] || ![llength $new_loads]} continue
    if {[string match TIE* [[$driver getMaster] getName]]} continue
    lassign [$driver getLocation] driver_x driver_y
    lassign [centre_of $new_loads] x y
    set distance [expr {(abs($x - $driver_x) + abs($y - $driver_y)) / $dbu}]
    if {$distance < $fan_distance && [llength $new_loads] < $fan_count} continue
    set groups [split_by_place $new_loads $group_size]
    set trunk [fan_buffer $net $new_loads [list $driver_x $driver_y]]
    if {[llength $groups] > 1} {
        foreach group $groups {
            fan_buffer $trunk $group [centre_of $group]
        }
    }
    incr fan_nets
}

# The buffers are legalized with every other cell held
set held {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![info exists fan_cell([$inst getName])]} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}
puts "eco1: [llength $fan_cells] buffers for the new loads of $fan_nets start nets"

# ---------------------------------------------------------------------------
# Clock and scan enable of the new flops
# ---------------------------------------------------------------------------

# Each new flop takes the clock and scan-enable nets of the nearest flop of
# its module's clock, so that it hangs on a leaf downstream of the core OCC
# switch with the latency of its neighbours, and never on the raw clk_core.
proc nearest_flop {inst pattern} {
    lassign [$inst getLocation] x y
    set best {}
    set best_distance inf
    foreach other [$::block getInsts] {
        if {$other eq $inst || ![string match SDFH* [[$other getMaster] getName]]} continue
        if {![string match $pattern [$other getName]]} continue
        if {[info exists ::new_flop($other)]} continue
        lassign [$other getLocation] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < $best_distance} {
            set best $other
            set best_distance $distance
        }
    }
    return $best
}

foreach entry $flops {
    set new_flop([lindex $entry 0]) 1
}
foreach entry $flops {
    lassign $entry inst like
    regexp {^(.*)\.[^.]*$} [$like getName] -> module
    set neighbour [nearest_flop $inst "$module.*"]
    if {$neighbour eq ""} {
        error "eco1: no flop of $module near [$inst getName]"
    }
    foreach pin {CLK SE} {
        set net [[$neighbour findITerm $pin] getNet]
        [$inst findITerm $pin] connect $net
        dict set touched [$net getName] 1
    }
    set clock_source([$inst getName]) [$neighbour getName]
}
puts "eco1: [llength $flops] new flops joined to the clock leaves of their neighbours"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set chain_clocks {
    0 clk_core 1 clk_core 2 clk_core 3 clk_core 4 clk_core 5 clk_core 6 clk_core
    7 clk_core 8 clk_core 9 clk_core 10 clk_core 11 clk_core 12 clk_core
    13 clk_mem 14 clk_mem 15 clk_fab
}

# The scan path from a net to the next scan input: directly, or through the
# buffers and inverter pairs that repair put on it. Returns that flop's scan
# input pin and the flop.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI"} {
            return [list $iterm $inst]
        }
        if {[regexp {^(BUF|HB|INV|CKINV|CKBUF)} $master]} {
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    set found [scan_successor [$output getNet]]
                    if {[llength $found]} {
                        return $found
                    }
                }
            }
        }
    }
    return {}
}

proc chain_flops {port} {
    set net [[$::block findBTerm "scan_in\[$port\]"] getNet]
    set flops {}
    while {[llength [set found [scan_successor $net]]]} {
        set flop [lindex $found 1]
        lappend flops $flop
        if {[llength $flops] > 5000} {
            error "eco1: scan chain $port does not end"
        }
        set net [[$flop findITerm QN] getNet]
    }
    return $flops
}

# The new flops join the clk_core chain that passes nearest to them, after
# the chain's flop nearest their centre, in nearest-neighbour order.
if {[llength $flops]} {
    set sum_x 0.0
    set sum_y 0.0
    foreach entry $flops {
        lassign [[lindex $entry 0] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set centre_x [expr {$sum_x / [llength $flops]}]
    set centre_y [expr {$sum_y / [llength $flops]}]

    set best_distance inf
    dict for {port clock} $chain_clocks {
        if {$clock ne "clk_core"} continue
        set members [chain_flops $port]
        foreach flop [lrange $members 0 end-1] {
            if {![string match u_core.u_fetch.* [$flop getName]]} continue
            lassign [$flop getLocation] x y
            set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set after $flop
                set chosen_port $port
            }
        }
    }
    if {![info exists after]} {
        error "eco1: no clk_core chain passes through u_core.u_fetch"
    }

    set order {}
    set left [lmap entry $flops {lindex $entry 0}]
    set here $after
    while {[llength $left]} {
        lassign [$here getLocation] x y
        set best_index 0
        set best_distance inf
        set index 0
        foreach flop $left {
            lassign [$flop getLocation] flop_x flop_y
            set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
            if {$distance < $best_distance} {
                set best_distance $distance
                set best_index $index
            }
            incr index
        }
        set here [lindex $left $best_index]
        lappend order $here
        set left [lreplace $left $best_index $best_index]
    }

    # The new flops go in just ahead of the next flop's scan input, so the
    # buffers and inverters of the path before them keep their parity.
    set cut [lindex [scan_successor [[$after findITerm QN] getNet]] 0]
    set previous [$cut getNet]
    $cut disconnect
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        dict set touched [$previous getName] 1
        set previous [[$flop findITerm QN] getNet]
    }
    $cut connect $previous
    dict set touched [$previous getName] 1
    puts "eco1: [llength $order] new flops stitched into chain $chosen_port after [$after getName]"
}

# Every chain's length, which the scan flush of the ECO netlist reads
dict for {port clock} $chain_clocks {
    puts [format "scan stitch: chain %2d  %-8s %5d flops" $port $clock [llength [chain_flops $port]]]
}

# ---------------------------------------------------------------------------
# Incremental routing
# ---------------------------------------------------------------------------

# Nets whose pins changed lose their wires and are routed again
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[info exists start($name)] && $start($name) eq [signature $inst]} continue
    incr changed
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] 1
        }
    }
}
set rerouted 0
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
}
puts "eco1: $changed cells new or changed, $rerouted nets to route"

global_route -end_incremental -congestion_report_file $::env(ECO1_OUT_DIR)/spliced_congestion.rpt
write_guides $::env(ECO1_OUT_DIR)/spliced.guide
detailed_route -bottom_routing_layer M2 -top_routing_layer M7 \
    -output_drc $::env(ECO1_OUT_DIR)/spliced_drc.rpt -verbose 1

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

# ---------------------------------------------------------------------------
# Timing after the splice
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(ECO1_SPEF)
read_spef $::env(ECO1_SPEF)
puts [format "eco1: spliced, func setup %.1f ps, hold %.1f ps, slew %d, cap %d" \
    [expr {[sta::worst_slack_cmd max] * 1e12}] [expr {[sta::worst_slack_cmd min] * 1e12}] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
report_checks -path_delay max -corner slow -through [get_pins -quiet -of_objects [get_cells eco1_*]] \
    -group_path_count 5 -format full_clock_expanded -digits 1 > $::env(ECO1_OUT_DIR)/spliced_paths.rpt

# Names of the start cells, which the repair of each mode holds in place
set names [open $::env(ECO1_OUT_DIR)/start_cells.txt w]
foreach name [lsort [array names start]] {
    if {[$block findInst $name] ne "NULL"} {
        puts $names $name
    }
}
close $names

write_db $::env(ECO1_OUT)
