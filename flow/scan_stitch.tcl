# ===========================================================================
# scan_stitch.tcl: 16 chains by clock domain and location
# ===========================================================================

# Chains of each clock domain, as the constraints of every mode give them
set chain_ports {
    clk_core {0 1 2 3 4 5 6 7 8 9 10 11 12}
    clk_mem  {13 14}
    clk_fab  {15}
}

# A chain must not end on the first stage of a synchronizer, whose output
# would then reach the scan_out port unsynchronized.
set first_stages {*.u_first}

# Strips of the serpentine order, in um
set strip 10.8

set block [ord::get_db_block]

# ---------------------------------------------------------------------------
# Scan flops by clock
# ---------------------------------------------------------------------------

set domains {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set clock_pin [sta::db_to_sta_pin [$inst findITerm CLK]]
    set clocks [lsort -unique [lmap clock [get_property $clock_pin clocks] {get_name $clock}]]
    if {[llength $clocks] != 1} {
        error "scan stitch: [$inst getName] is clocked by {$clocks}"
    }
    if {![dict exists $chain_ports $clocks]} {
        error "scan stitch: [$inst getName] is on $clocks, which has no chain"
    }
    lassign [$inst getLocation] x y
    set row [expr {int($y / ($strip * 1000.0))}]
    set along [expr {$row % 2 ? -$x : $x}]
    dict lappend domains $clocks [list $row $along $inst]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

proc output_net {block iterm} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "scan_[[$iterm getInst] getName]"]
        $iterm connect $net
    }
    return $net
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "${name}_net"]
        $bterm connect $net
    }
    return $net
}

set report {}
dict for {clock ports} $chain_ports {
    if {![dict exists $domains $clock]} {
        error "scan stitch: no scan flop on $clock"
    }
    set ordered [lmap entry [lsort -integer -index 0 [lsort -real -index 1 [dict get $domains $clock]]] {
        lindex $entry 2
    }]
    set count [llength $ordered]
    set chains [llength $ports]
    set start 0
    foreach port $ports {
        set end [expr {$start + ($count - $start) / $chains}]
        incr chains -1
        set chain [lrange $ordered $start [expr {$end - 1}]]
        set start $end

        set last [lindex $chain end]
        foreach pattern $first_stages {
            if {[string match $pattern [$last getName]]} {
                set chain [linsert [lrange $chain 0 end-1] end-1 $last]
                break
            }
        }

        # The first flop reads scan_in; each later one the QN of the one before
        set previous [port_net $block "scan_in\[$port\]"]
        foreach inst $chain {
            set input [$inst findITerm SI]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect $previous
            set previous [output_net $block [$inst findITerm QN]]
        }

        # scan_out leaves its tie cell for the last QN
        set bterm [$block findBTerm "scan_out\[$port\]"]
        set tied [$bterm getNet]
        if {$tied ne "NULL"} {
            $bterm disconnect
            foreach iterm [$tied getITerms] {
                set driver [$iterm getInst]
                if {[string match TIE* [[$driver getMaster] getName]] &&
                    [llength [$tied getITerms]] == 1 && ![llength [$tied getBTerms]]} {
                    odb::dbInst_destroy $driver
                    odb::dbNet_destroy $tied
                    break
                }
            }
        }
        $bterm connect $previous
        lappend report [format "chain %2d  %-8s %5d flops" $port $clock [llength $chain]]
    }
}
foreach line $report {
    puts "scan stitch: $line"
}
