# ===========================================================================
# floorplan.tcl: outline, macros, pins, taps and power grid
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_verilog $::env(NETLIST)
link_design copperhead_sch
read_constraints $::env(SDC)
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc snap {value grid} {
    expr {round($value / $grid) * $grid}
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

# The outline is that of RTL freeze (specification, section 14): the
# placed design of the frozen RTL holds 35,585 um2 of cells, taps and
# macros, which fill 52% of a 1.6:1 core of 330.90 x 206.81 um. The core
# below is that one on the grid: 766 macro steps of 0.432 um across and 766
# rows of 0.27 um up, 1.600:1 and 52.0%, in a die of 335.23 x 211.14 um.
set core_width   330.912
set core_height  206.82
set margin       2.16

set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um" \
          $cell_area $macro_area $core_width $core_height]

set core_x0 $margin
set core_y0 $margin
set core_x1 [expr {$core_x0 + $core_width}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 [expr {$core_x1 + $margin}] [expr {$core_y1 + $margin}]] \
    -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
source $platform/openRoad/make_tracks.tcl

# ---------------------------------------------------------------------------
# Macros
# ---------------------------------------------------------------------------

# Macro corners lie on a 0.432 um grid in x and a 2.16 um grid in y, which
# keeps rows, sites and the M4 pin tracks aligned. Orientations are N (R0,
# pins west) and FN (MY, pins east) only.
set channel       20.088
set north_band    49.68
set head_pattern  fakeram7_256x256
set bank_pattern  fakeregfile_128x64
set bucket_match  *bucket*

proc place_row {instances x y orients gaps} {
    foreach inst $instances orient $orients gap $gaps {
        set width [ord::dbu_to_microns [[$inst getMaster] getWidth]]
        place_macro -macro_name [$inst getName] -location [list $x $y] \
            -orientation $orient -exact
        set x [expr {ceil(($x + $width + $gap) / 0.432 - 1e-6) * 0.432}]
    }
}

proc macros_of {pattern {match *} {invert 0}} {
    set found {}
    foreach inst $::macros {
        if {[[$inst getMaster] getName] ne $pattern} continue
        if {[string match $match [$inst getName]] == $invert} continue
        lappend found $inst
    }
    lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found
}

# Middle band: head-cache banks 0 to 3 from west to east, as two mirrored
# pairs whose pins face a shared channel
set heads [macros_of $head_pattern]
set head_width [ord::dbu_to_microns [[[lindex $heads 0] getMaster] getWidth]]
set head_height [ord::dbu_to_microns [[[lindex $heads 0] getMaster] getHeight]]

# The pairs stand back to back with a channel of 15 um between them. Abutted,
# they leave a 14 nm gap between their obstructions on M1 to M4, because the
# bank width of 33.25 um is off the 0.432 um grid, and the router counts that
# gap as a spacing fault over the whole bank height.
set back_channel 15.12
set row_width [expr {4 * $head_width + 2 * $channel + $back_channel}]
set head_x [snap [expr {$core_x0 + ($core_width - $row_width) / 2}] 0.432]
set head_y [snap [expr {$core_y1 - $north_band - $head_height}] 2.16]
place_row $heads $head_x $head_y {MY R0 MY R0} [list $channel $back_channel $channel 0]

# North band: the four queue-state banks in a row around the queue stage,
# and the class-bucket bank beside the shaper to the east. All five are FN,
# pins east, each facing a channel of its own: on the register files turned
# N the router left about 300 spacing faults at every pin column.
set states [macros_of $bank_pattern $bucket_match 1]
set buckets [macros_of $bank_pattern $bucket_match]
if {[llength $heads] != 4 || [llength $states] != 4 || [llength $buckets] != 1} {
    error "floorplan: expected 4 head-cache, 4 queue-state and 1 class-bucket macros, found [llength $heads], [llength $states] and [llength $buckets]"
}
set bank_width [ord::dbu_to_microns [[[lindex $states 0] getMaster] getWidth]]
set bank_height [ord::dbu_to_microns [[[lindex $states 0] getMaster] getHeight]]
set cluster_width [expr {4 * $bank_width + 3 * $channel}]
set bank_x [snap [expr {$core_x0 + ($core_width - $cluster_width) / 2}] 0.432]
set bank_y [expr {floor(($core_y1 - $bank_height) / 2.16) * 2.16}]
place_row $states $bank_x $bank_y {MY MY MY MY} [list $channel $channel $channel 0]
set bucket_x [snap [expr {$bank_x + $cluster_width + 1.5 * $channel}] 0.432]
place_row $buckets $bucket_x $bank_y {MY} {0}

foreach inst $macros {
    $inst setPlacementStatus FIRM
}

# ---------------------------------------------------------------------------
# Rows, taps and keep-outs
# ---------------------------------------------------------------------------

# Rows stop 5.4 um short of the macros' pin edges and 2.16 um short of
# their tops and bottoms, which leaves the router room to reach the M4 pins
# on their 144 nm pitch. The taps stand at most 25 um apart, which keeps
# every cell within 15 um of one.
set halo_x 5.4
set halo_y 2.16
tapcell -distance 25 \
    -tapcell_master TAPCELL_ASAP7_75t_R \
    -endcap_master TAPCELL_ASAP7_75t_R \
    -halo_width_x $halo_x -halo_width_y $halo_y

# ---------------------------------------------------------------------------
# Power grid
# ---------------------------------------------------------------------------

source [file dirname [info script]]/power_grid.tcl

# ---------------------------------------------------------------------------
# Pins
# ---------------------------------------------------------------------------

# Every pin keeps its place in release 1.0's abstract, which the chip's
# floorplan holds. place_pins found those places within each interface's
# edge: pass-through in on the west and out on the east, enqueue, grant and
# credit on the north, and CXL, test and AHB from west to east on the south.
source [file dirname [info script]]/pin_places.tcl

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

source [file dirname [info script]]/check_macros.tcl

write_db $::env(RESULTS)/floorplan.odb
