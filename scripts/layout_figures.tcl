# ===========================================================================
# layout_figures.tcl: Vt mix and utilization of a layout
# ===========================================================================
# Environment: LAYOUT (.odb), MAX_SLVT_PCT

set_thread_count 1
read_db $::env(LAYOUT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cells by kind and flavor
# ---------------------------------------------------------------------------

# Fill and decap count in neither figure. Taps count in the utilization
# but not in the Vt mix, which is that of the logic.
set counts [dict create R 0 L 0 SL 0]
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
set fill 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[regexp {^(FILLER|DECAP)} $name]} {
        incr fill
    } elseif {[regexp {^TAPCELL} $name]} {
        set tap_area [expr {$tap_area + $area}]
    } elseif {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> flavor]} {
        dict incr counts $flavor
        set cell_area [expr {$cell_area + $area}]
    } else {
        error "layout figures: [$inst getName] has the unknown master $name"
    }
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {$logic == 0} {
    error "layout figures: no logic cell in $::env(LAYOUT)"
}
set slvt_pct [expr {100.0 * [dict get $counts SL] / $logic}]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / ($dbu * $dbu)}]
set used [expr {$cell_area + $tap_area + $macro_area}]
set utilization [expr {100.0 * $used / $core_area}]

puts [format "layout figures: %d logic cells: LVT %d, RVT %d, SLVT %d (%.1f%%, limit %s%%)" \
          $logic [dict get $counts L] [dict get $counts R] [dict get $counts SL] \
          $slvt_pct $::env(MAX_SLVT_PCT)]
puts [format "layout figures: core %.2f x %.2f um, %.0f um2" \
          [expr {[$core dx] / double($dbu)}] [expr {[$core dy] / double($dbu)}] $core_area]
puts [format "layout figures: cells %.0f um2, taps %.0f um2, macros %.0f um2, utilization %.1f%% (%d fill and decap cells left out)" \
          $cell_area $tap_area $macro_area $utilization $fill]

if {$slvt_pct > $::env(MAX_SLVT_PCT)} {
    error [format "layout figures: SLVT share of %.1f%% is above %s%%" $slvt_pct $::env(MAX_SLVT_PCT)]
}
