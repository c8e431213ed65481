# ===========================================================================
# view_timing.tcl: worst slack of one mode on layout or netlist
# ===========================================================================
# Environment: SIDE (block, netlist or physical), MODE, CORNERS, VIEWS,
# LAYOUT_DEF (for the block) and OUT.

set side $::env(SIDE)
set views $::env(VIEWS)
set top copperhead_sch

# The open timer refuses set_dont_use before a design is linked, and a
# session that only times has no use for it.
rename set_dont_use kept_set_dont_use
proc set_dont_use {args} {}
source [file dirname [info script]]/../flow/load.tcl

set sink [open $::env(OUT) w]
proc report {line} {
    puts "view timing: $line"
    puts $::sink "view timing: $line"
}

# ---------------------------------------------------------------------------
# Physical netlist: instances only
# ---------------------------------------------------------------------------

if {$side eq "physical"} {
    read_verilog $views/${top}_physical.v
    link_design $top
    report "physical instances [llength [get_cells *]]"
    close $sink
    exit
}

# ---------------------------------------------------------------------------
# Design and parasitics
# ---------------------------------------------------------------------------

# The block is read from the layout's DEF, so that both sides are timed by
# the same timer and differ only by what the views hold.
if {$side eq "block"} {
    read_def $::env(LAYOUT_DEF)
} else {
    read_verilog $views/$top.v
    link_design $top
}
report "$side instances [llength [get_cells *]]"

# The logical netlist leaves out fill, decap and taps
if {$side eq "block"} {
    set logical 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match {*FILLER*} [[$inst getMaster] getName]] &&
            ![string match {*DECAP*} [[$inst getMaster] getName]] &&
            ![string match {TAPCELL*} [[$inst getMaster] getName]]} {
            incr logical
        }
    }
    report "logical instances $logical"
}
read_spef $views/$top.spef
with_output_to_variable annotation {report_parasitic_annotation}
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    error "view timing: no count of unannotated drivers in: $annotation"
}
report "$side unannotated $unannotated"

# ---------------------------------------------------------------------------
# Constraints of the mode as written, and the worst path of each clock
# ---------------------------------------------------------------------------

read_constraints $views/${top}_$::env(MODE).sdc
set clocks {}
foreach clock [all_clocks] {
    lappend clocks [get_name $clock]
}
foreach clock [lsort $clocks] {
    foreach {delay check} {max setup min hold} {
        set paths [find_timing_paths -path_group $clock -path_delay $delay -group_path_count 1]
        set slack none
        if {[llength $paths]} {
            set slack [format %.2f [get_property [lindex $paths 0] slack]]
        }
        set period [get_property [get_clocks $clock] period]
        report "$side $::env(MODE) $clock $check $slack $period"
    }
}
close $sink
