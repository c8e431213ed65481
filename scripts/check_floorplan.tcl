# ===========================================================================
# check_floorplan.tcl: placed design against floorplan and scan targets
# ===========================================================================
# Exits 1 on the first target missed, or on anything it cannot read.

source flow/load.tcl

set placed_db [expr {[info exists ::env(PLACED_DB)] ? $::env(PLACED_DB) : "$::env(RESULTS)/place.odb"}]
read_db $placed_db
read_constraints $::env(SDC)

set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
set failures {}
set results {}

proc fail {text} {
    lappend ::failures $text
}

proc um {value} {
    ord::dbu_to_microns $value
}

# ---------------------------------------------------------------------------
# Targets
# ---------------------------------------------------------------------------

# The core is that of 52% at RTL freeze (52.2% placed, run 15). The outline
# cannot grow, since the chip holds it, so RTL changes after freeze raise
# the placed utilization: 53.6% after the mend of commit 5d0515f.
set core_size         {330.90 206.81}
set core_tolerance    0.5
set utilization_range {0.51 0.55}
set halo_x            5.4
set halo_y            2.16
set least_channel     15.0
set aspect_range      {1.59 1.61}
set macro_orients     {R0 MY}
set chain_count       16
set top_layer         M7
set top_supply_layer  M9
set pin_edges {
    left   {pt_in*}
    right  {pt_out*}
    top    {enq_* gnt_* crd_*}
    bottom {cxl_* ahb_* clk_* rst_* test_mode scan_en scan_in* scan_out*}
}

# ---------------------------------------------------------------------------
# Outline and utilization
# ---------------------------------------------------------------------------

set core_width [um [$core dx]]
set core_height [um [$core dy]]
set aspect [expr {$core_width / $core_height}]
foreach size [list $core_width $core_height] target $core_size {
    if {abs($size - $target) > $core_tolerance} {
        fail [format "core is %.2f x %.2f um, not %.2f x %.2f um" $core_width $core_height {*}$core_size]
        break
    }
}
if {$aspect < [lindex $aspect_range 0] || $aspect > [lindex $aspect_range 1]} {
    fail [format "outline is %.2f:1" $aspect]
}

set used 0.0
set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} {
        fail "[$inst getName] is not placed"
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
        set used [expr {$used + $area}]
    } elseif {[$master getType] in {CORE CORE_WELLTAP}} {
        lappend cells $inst
        set used [expr {$used + $area}]
    } else {
        set used [expr {$used + $area}]
    }
}
set utilization [expr {$used / ($core_width * $core_height)}]
if {$utilization < [lindex $utilization_range 0] || $utilization > [lindex $utilization_range 1]} {
    fail [format "utilization %.1f%% is outside %s" [expr {100 * $utilization}] $utilization_range]
}
lappend results [format "outline %.1f x %.1f um (%.2f:1), utilization %.1f%%" \
    $core_width $core_height $aspect [expr {100 * $utilization}]]

# ---------------------------------------------------------------------------
# Macros: orientation, channels and keep-outs
# ---------------------------------------------------------------------------

if {[llength $macros] != 9} {
    fail "[llength $macros] macros, not 9"
}
foreach inst $macros {
    if {[$inst getOrient] ni $macro_orients} {
        fail "[$inst getName] has orientation [$inst getOrient]"
    }
}

# A gap beside a macro, to another macro or to the core edge, is closed or
# at least 15 um wide, since shorter rows get no taps.
foreach inst $macros {
    set box [$inst getBBox]
    set gaps [list [expr {[$box xMin] - [$core xMin]}] [expr {[$core xMax] - [$box xMax]}]]
    foreach other $macros {
        if {$other eq $inst} continue
        set them [$other getBBox]
        if {[$them yMax] <= [$box yMin] || [$them yMin] >= [$box yMax]} continue
        if {[$them xMin] >= [$box xMax]} {
            lappend gaps [expr {[$them xMin] - [$box xMax]}]
        }
    }
    foreach gap $gaps {
        set gap [um $gap]
        if {$gap > 0.5 && $gap < $least_channel} {
            fail [format "[$inst getName] has a channel of %.2f um" $gap]
        }
    }
}

set crowded 0
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        set margin_x [ord::microns_to_dbu $halo_x]
        set margin_y [ord::microns_to_dbu $halo_y]
        if {[$box xMax] > [$keep xMin] - $margin_x && [$box xMin] < [$keep xMax] + $margin_x &&
            [$box yMax] > [$keep yMin] - $margin_y && [$box yMin] < [$keep yMax] + $margin_y} {
            incr crowded
            if {$crowded <= 5} {
                fail "[$inst getName] lies within the keep-out of [$macro getName]"
            }
        }
    }
}
lappend results "[llength $macros] macros N or FN, channels and keep-outs clear ($crowded cells in keep-outs)"

# ---------------------------------------------------------------------------
# Pins by edge
# ---------------------------------------------------------------------------

set sides 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set edge ""
    dict for {side patterns} $pin_edges {
        foreach pattern $patterns {
            if {$edge eq "" && [string match $pattern $name]} {
                set edge $side
            }
        }
    }
    if {$edge eq ""} {
        fail "$name belongs to no interface edge"
        continue
    }
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "$name has no pin shape"
        continue
    }
    set box [[lindex $pins 0] getBBox]
    set on [dict create \
        left   [expr {[$box xMin] == [$die xMin]}] \
        right  [expr {[$box xMax] == [$die xMax]}] \
        top    [expr {[$box yMax] == [$die yMax]}] \
        bottom [expr {[$box yMin] == [$die yMin]}]]
    if {![dict get $on $edge]} {
        fail "$name is not on the $edge edge"
    }
    incr sides
}
lappend results "$sides pins on their interface edges"

# ---------------------------------------------------------------------------
# Routing layers
# ---------------------------------------------------------------------------

# Signals stay at M7 and below. The grid's straps and its supply pins under
# the bump pads go up to M9.
set tech [ord::get_db_tech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set top_supply_level [[$tech findLayer $top_supply_layer] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} continue
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_supply_level} {
                fail "[$net getName] has a grid wire on [$layer getName]"
            }
        }
    }
}
foreach bterm [$block getBTerms] {
    set level $top_level
    if {[$bterm getSigType] in {POWER GROUND}} {
        set level $top_supply_level
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $level} {
                fail "[$bterm getName] has a pin on [[$box getTechLayer] getName]"
            }
        }
    }
}
set flow_text [read [open flow/place.tcl]]
if {![regexp {set_routing_layers -signal (M\d)-(M\d) -clock (M\d)-(M\d)} $flow_text -> low high clock_low clock_high]} {
    fail "flow/place.tcl sets no signal and clock routing layers"
} elseif {[[$tech findLayer $high] getRoutingLevel] > $top_level ||
          [[$tech findLayer $clock_high] getRoutingLevel] > $top_level} {
    fail "routing reaches above $top_layer ($high, $clock_high)"
}
lappend results "signal pins and routing at $top_layer and below, grid and supply pins at $top_supply_layer and below"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

set first_stage_patterns {*.u_first}

# The pins that a net reaches through buffers and inverters
proc reached {net} {
    set found {}
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^(BUF|INV|HB|CKINV|CKBUF)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            } elseif {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            }
        }
    }
    return $found
}

set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        dict set scan_flops [$inst getName] 0
    }
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        fail "scan_in\[$chain\] drives nothing"
        continue
    }
    set net [$bterm getNet]
    set length 0
    set clocks {}
    set last ""
    while 1 {
        set next [reached $net]
        set flops [lsearch -all -inline -index 0 $next flop]
        set ports [lsearch -all -inline -index 0 $next port]
        if {[llength $flops] > 1} {
            fail "chain $chain forks after [expr {$last eq {} ? {scan_in} : [$last getName]}]"
            break
        }
        if {[llength $flops] == 0} {
            if {[lsearch -exact -index 1 $ports "scan_out\[$chain\]"] < 0} {
                fail "chain $chain ends at [expr {$last eq {} ? {scan_in} : [$last getName]}] without reaching scan_out\[$chain\]"
            }
            break
        }
        set inst [lindex $flops 0 1]
        set name [$inst getName]
        if {[dict get $scan_flops $name]} {
            fail "chain $chain passes $name twice"
            break
        }
        dict set scan_flops $name 1
        set pin [sta::db_to_sta_pin [$inst findITerm CLK]]
        foreach clock [get_property $pin clocks] {
            lappend clocks [get_name $clock]
        }
        incr length
        set last $inst
        set net [[$inst findITerm QN] getNet]
        if {$net eq "NULL"} {
            fail "chain $chain stops at $name, whose QN is open"
            break
        }
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        fail "chain $chain spans clocks {$clocks}"
    }
    if {$last ne ""} {
        foreach pattern $first_stage_patterns {
            if {[string match $pattern [$last getName]]} {
                fail "chain $chain ends on the synchronizer stage [$last getName]"
            }
        }
    }
    lappend results [format "chain %2d  %-8s %5d flops" $chain $clocks $length]
}
set missing [llength [lsearch -all [dict values $scan_flops] 0]]
if {$missing} {
    fail "$missing scan flops lie on no chain"
}

# ---------------------------------------------------------------------------
# Verdict
# ---------------------------------------------------------------------------

foreach line $results {
    puts "check_floorplan: $line"
}
foreach line $failures {
    puts "check_floorplan: FAIL $line"
}
if {[llength $failures]} {
    exit 1
}
puts "check_floorplan: PASS"
