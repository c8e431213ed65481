# ===========================================================================
# load.tcl: technology, cell views and macros for every stage
# ===========================================================================

set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)

# Technology and cells
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
}

# Timing views: setup at the slow corner, hold at the fast one. The macros
# have a typical view only, which serves both.
# A session that writes a timing model loads its own corner alone.
set corners {slow fast}
if {[info exists ::env(CORNERS)]} {
    set corners $::env(CORNERS)
}
define_corners {*}$corners
if {"slow" in $corners} {
    foreach lib [concat $::env(SLOW_LIBS) $::env(MACRO_SLOW_LIBS)] {
        read_liberty -corner slow $lib
    }
}
if {"fast" in $corners} {
    foreach lib [concat $::env(FAST_LIBS) $::env(MACRO_SLOW_LIBS)] {
        read_liberty -corner fast $lib
    }
}

# The smallest drives congest the rows, DFFHQx4 has no scan twin, and vias
# on the A and B pins of FAx1 break the V1 corner spacing rule
set_dont_use {DFFHQx4* *x1p*_ASAP7* *xp*_ASAP7* FAx1*}

# Constraints
# A query that matches nothing stops the stage, since the constraint behind it
# would time nothing without more than a warning.
proc read_constraints {file} {
    set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
    foreach query $queries {
        rename ::$query ::loose_$query
        proc ::$query {args} [string map [list QUERY $query] {
            set found [uplevel 1 [list ::loose_QUERY {*}$args]]
            if {![llength $found] && "-quiet" ni $args} {
                error "constraint matches nothing: QUERY $args"
            }
            return $found
        }]
    }
    set failed [catch {uplevel #0 [list read_sdc $file]} message]
    foreach query $queries {
        rename ::$query {}
        rename ::loose_$query ::$query
    }
    if {$failed} {
        error $message
    }
}
