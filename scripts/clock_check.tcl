# ===========================================================================
# clock_check.tcl: clock skew and insertion delay of one mode
# ===========================================================================
# Environment: LAYOUT (routed .odb), SPEF (written here when missing), MODE
# (func, shift or capture), REPORT, and MAX_SKEW and MAX_INSERTION in ps.

source [file dirname [info script]]/../flow/load.tcl

set mode $::env(MODE)
set max_skew $::env(MAX_SKEW)
set max_insertion $::env(MAX_INSERTION)

read_db $::env(LAYOUT)

# ---------------------------------------------------------------------------
# Parasitics
# ---------------------------------------------------------------------------

if {![file exists $::env(SPEF)]} {
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $::env(SPEF)
}
read_spef $::env(SPEF)

# ---------------------------------------------------------------------------
# Constraints of the mode
# ---------------------------------------------------------------------------

set ::clock_tree_built 1
read_constraints constraints/copperhead_sch_$mode.sdc
set_propagated_clock [all_clocks]

# Skew and insertion are measured without on-chip variation, so that the
# spread at one corner is that of the tree alone.
unset_timing_derate

# ---------------------------------------------------------------------------
# Trees and their registers
# ---------------------------------------------------------------------------

# Each tree starts at the output of its OCC or of the fab clock switch
set trees {
    core u_occ_core.u_switch.u_switch
    mem  u_occ_mem.u_switch.u_switch
    fab  u_fab_clock_switch.u_switch.u_switch
}

# The control flops of the OCCs and the switch sit on the raw source clock
# ahead of the trees, and the macros are no flops: the clocks stop at their
# pins, so that only the flops of each tree are measured.
set stops {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    set control [expr {[string match u_occ_* $name] || [string match u_fab_clock_switch.* $name]}]
    if {!([$master isBlock] || ($control && [string match *DFF* [$master getName]]))} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
        set pin [sta::db_to_sta_pin $iterm]
        if {[get_property $pin is_register_clock]} {
            lappend stops $pin
        }
    }
}
if {![llength $stops]} {
    error "clock check: no control flop or macro clock pin found"
}
set_sense -stop_propagation $stops

# ---------------------------------------------------------------------------
# Measurement
# ---------------------------------------------------------------------------

# report_clock_latency prints, for each clock, the earliest and the latest
# arrival at register clock pins with the pins that have them.
proc latencies {corner} {
    with_output_to_variable text {report_clock_latency -corner $corner -digits 1}
    set found {}
    set clock ""
    set edge ""
    foreach line [split $text "\n"] {
        if {[regexp {^Clock (\S+)} $line -> clock]} {
            set edge ""
        } elseif {[regexp {^(rise|fall) -> (rise|fall)} $line -> from to]} {
            set edge "$from$to"
        } elseif {$edge eq "riserise" &&
                  [regexp {^(\s*)(-?[\d.]+)\s+network latency (\S+)} $line -> indent value pin]} {
            # The earliest value stands in the first column, the latest in the second
            set side [expr {[string length $indent] >= 8 ? "late" : "early"}]
            dict set found $clock $side $value
            dict set found $clock ${side}_pin $pin
        }
    }
    return $found
}

set report [open $::env(REPORT) w]
set failures 0
set measured 0
foreach {tree switch} $trees {
    foreach {other other_switch} $trees {
        if {$other ne $tree} {
            set_disable_timing [get_cells $other_switch]
        }
    }
    foreach {corner label} {slow SS fast FF} {
        set found [latencies $corner]
        dict for {clock values} $found {
            if {![dict exists $values early] || ![dict exists $values late]} {
                error "clock check: report of $clock at $label in $mode has no earliest or latest pin"
            }
            set early [dict get $values early]
            set late [dict get $values late]
            set skew [expr {$late - $early}]
            set verdict pass
            if {$skew > $max_skew || $late > $max_insertion} {
                set verdict FAIL
                incr failures
            }
            incr measured
            set line [format "clock check: %-8s %-4s %-2s %-8s skew %6.1f ps  insertion %6.1f to %6.1f ps  %s" \
                          $mode $tree $label $clock $skew $early $late $verdict]
            puts $line
            puts $report $line
            puts $report "    earliest [dict get $values early_pin]"
            puts $report "    latest   [dict get $values late_pin]"
        }
    }
    foreach {other other_switch} $trees {
        if {$other ne $tree} {
            unset_disable_timing [get_cells $other_switch]
        }
    }
}
close $report

# Every tree must be reached by some clock at both corners
if {$measured < 6} {
    error "clock check: only $measured tree and corner figures in $mode, expected 6 or more"
}
if {$failures} {
    error "clock check: $failures figures in $mode over $max_skew ps of skew or $max_insertion ps of insertion"
}
puts "clock check: $mode within $max_skew ps of skew and $max_insertion ps of insertion"
