# ===========================================================================
# check_macros.tcl: stop on an illegal macro or a loose supply
# ===========================================================================

set block [ord::get_db_block]
set core [$block getCoreArea]
set problems {}

# Macros inside the core, N or FN, on the site grid, apart
set placed {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
        lappend problems "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend problems "$name has orientation [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "$name lies outside the core"
    }
    if {[$box xMin] % [ord::microns_to_dbu 0.054] != 0} {
        lappend problems "$name is off the site grid"
    }
    foreach other $placed {
        set them [$other getBBox]
        if {[$box xMin] < [$them xMax] && [$them xMin] < [$box xMax] &&
            [$box yMin] < [$them yMax] && [$them yMin] < [$box yMax]} {
            lappend problems "$name overlaps [$other getName]"
        }
    }
    lappend placed $inst
}

# Every supply pin on its net
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend problems "[$inst getName]/[[$iterm getMTerm] getName] has no $type net"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL" || ![llength [$net getSWires]]} {
        lappend problems "$name has no grid"
    }
}

if {[llength $problems]} {
    foreach problem [lrange $problems 0 19] {
        puts "floorplan check: $problem"
    }
    error "floorplan check: [llength $problems] problems"
}
puts "floorplan check: [llength $placed] macros legal, every supply pin connected"
