# ===========================================================================
# view_arcs.tcl: port arcs of the routed block or its model
# ===========================================================================
# Environment: SIDE (block or model), CORNERS (slow or fast), VIEWS, LAYOUT,
# WRAPPER, LIBERTY, SDC, OUT, and ARCS as a list of {port check clock}.

set side $::env(SIDE)

# The open timer refuses set_dont_use before a design is linked, and a
# session that only times has no use for it.
if {$side eq "model"} {
    rename set_dont_use kept_set_dont_use
    proc set_dont_use {args} {}
}
source [file dirname [info script]]/../flow/load.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS)

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

# The block is the routed layout with its parasitics, the model the abstract
# and the Liberty view inside a wrapper that only joins the ports.
if {$side eq "block"} {
    read_db $::env(LAYOUT)
    read_spef $views/copperhead_sch.spef
} else {
    read_lef $views/copperhead_sch.lef
    read_liberty -corner $corner $::env(LIBERTY)
    read_verilog $::env(WRAPPER)
    link_design views_top
}

# ---------------------------------------------------------------------------
# Constraints
# ---------------------------------------------------------------------------

# The mode's SDC as written with the views, less the reference pins of the
# port budgets: those are registers inside the block, which the model does
# not have. Both sides then count every budget from the clock port.
set source [open $::env(SDC)]
set text [read $source]
close $source
set count [regsub -all {\s-reference_pin \[get_pins \{[^\}]*\}\]} $text {} text]

# Whole commands are dropped, so continued lines are joined first
regsub -all {\\\n\s*} $text { } text
set kept {}
set dropped 0
foreach line [split $text "\n"] {
    if {[regexp {get_pins|get_cells|get_nets} $line]} {
        incr dropped
        continue
    }
    lappend kept $line
}
set stripped $::env(OUT).sdc
set sink [open $stripped w]
puts $sink [join $kept "\n"]
close $sink
puts "view arcs: $count reference pins taken out, $dropped lines on inner objects dropped"
read_constraints $stripped

# ---------------------------------------------------------------------------
# Worst path of each arc
# ---------------------------------------------------------------------------

set sink [open $::env(OUT) w]
foreach {port check clock} $::env(ARCS) {
    switch $check {
        setup   { set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay max] }
        hold    { set paths [find_timing_paths -from [get_ports $port] -to [get_clocks $clock] -path_delay min] }
        out_max { set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay max] }
        out_min { set paths [find_timing_paths -from [get_clocks $clock] -to [get_ports $port] -path_delay min] }
        default { error "view arcs: unknown check $check" }
    }
    if {[llength $paths]} {
        set path [lindex $paths 0]
        set slack [format %.2f [get_property $path slack]]
        set endpoint [get_full_name [get_property $path endpoint]]
        if {$check in {out_max out_min}} {
            set endpoint [get_full_name [get_property $path startpoint]]
        }
    } else {
        set slack none
        set endpoint none
    }
    set line "view arcs: $side $corner $port $check $slack $endpoint"
    puts $line
    puts $sink $line
}
close $sink
