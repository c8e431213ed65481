# ===========================================================================
# power_grid.tcl: VDD and VSS grid from M1 rails to M9 bump pads
# ===========================================================================

# Supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# The platform gives M8 and M9 no resistance, which stops any drop analysis
# of the grid. The values are those of the kit's extraction rules.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4  -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.352 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 2.4   -pitch 8.0  -offset 4.84
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The default via arrays between M6 and M7 and between M8 and M9 break the
# cut spacing rules, so their cuts are spread.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# The register files are only 8.4 um wide, so the core grid crosses each
# with one M5 stripe a net and often no M7 strap, and their current crowds
# into a few vias. Each gets a dense grid of its own up to M7.
define_pdn_grid -name regfiles -voltage_domains CORE -macro -cells {fakeregfile_128x64} \
    -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid regfiles -layer M5 -width 0.12  -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid regfiles -layer M6 -width 0.288 -spacing 0.096 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid regfiles -layer M7 -width 0.544 -spacing 0.352 -pitch 4.32 -offset 1.0
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}
add_pdn_connect -grid regfiles -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid regfiles -layers {M7 M8}

# The other macros take their supply from the M5 stripes over their M4 pins
define_pdn_grid -name macros -voltage_domains CORE -macro -default \
    -orient {R0 MY} -halo {2.16 2.16 2.16 2.16}
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# ---------------------------------------------------------------------------
# Bump pads
# ---------------------------------------------------------------------------

# The chip's micro-bumps stand on a 40 um square pitch, VDD and VSS in a
# checkerboard, with the first bump 25 um and 24 um from the block's origin.
# Each pad opening is 16 um wide and lands on the M9 straps of its own net
# beneath it. These pieces of strap are the supply pins. The feed points
# printed for each pad are the sign-off configuration's power sources.
set bump_pitch  40.0
set bump_x0     25.0
set bump_y0     24.0
set pad_size    16.0

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set m9 [[$block getTech] findLayer M9]

proc straps_of {net layer} {
    set found {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $layer} continue
            lappend found [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $found
}

set sources {}
foreach name {VDD VSS} parity {0 1} {
    set net [$block findNet $name]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    $bterm setSpecial
    set straps [straps_of $net $m9]

    set pads 0
    for {set j 0} {1} {incr j} {
        set y [expr {$bump_y0 + $j * $bump_pitch}]
        set pad_y0 [expr {round(($y - $pad_size / 2) * $dbu)}]
        set pad_y1 [expr {round(($y + $pad_size / 2) * $dbu)}]
        if {$pad_y1 > [$core yMax]} break
        for {set i 0} {1} {incr i} {
            set x [expr {$bump_x0 + $i * $bump_pitch}]
            set pad_x0 [expr {round(($x - $pad_size / 2) * $dbu)}]
            set pad_x1 [expr {round(($x + $pad_size / 2) * $dbu)}]
            if {$pad_x1 > [$core xMax]} break
            if {($i + $j) % 2 != $parity} continue

            set landed 0
            foreach strap $straps {
                lassign $strap x0 y0 x1 y1
                if {$x0 < $pad_x0 || $x1 > $pad_x1 || $y0 > $pad_y0 || $y1 < $pad_y1} continue
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m9 $x0 $pad_y0 $x1 $pad_y1
                $bpin setPlacementStatus FIRM
                set center [expr {($x0 + $x1) / 2.0 / $dbu}]
                foreach offset {-6.0 0.0 6.0} {
                    lappend sources [format {%s ["M9", %.3f, %.3f]} $name $center [expr {$y + $offset}]]
                }
                incr landed
            }
            if {$landed < 2} {
                error "power grid: $name bump at $x $y lands on $landed M9 straps"
            }
            incr pads
        }
    }
    puts [format "power grid: %s %d bump pads" $name $pads]
}
foreach source $sources {
    puts "power grid: source $source"
}
