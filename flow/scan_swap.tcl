# ===========================================================================
# scan_swap.tcl: plain flops to scan flops on the floorplan
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS)/floorplan.odb

set block [ord::get_db_block]
set db [ord::get_db]

# The control flops of both OCCs and of the fab clock switch run on the raw
# source clock and stay out of the chains.
set keep_plain {u_occ_core.* u_occ_mem.* u_fab_clock_switch.*}

set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
set kept 0

# DFFHQNxN becomes SDFHxN, with the same D, CLK and QN and the enable on
# scan_en. SI stays open until the chains are stitched after placement.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavor]} continue
    set name [$inst getName]
    set plain 0
    foreach pattern $keep_plain {
        if {[string match $pattern $name]} {
            set plain 1
        }
    }
    if {$plain} {
        incr kept
        continue
    }

    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] $net
        }
    }
    set origin [$inst getOrigin]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst

    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_${flavor}] $name]
    dict for {pin net} $nets {
        [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    $scan setOrient $orient
    $scan setOrigin {*}$origin
    $scan setPlacementStatus $status
    incr swapped
}
global_connect

puts "scan swap: $swapped flops swapped, $kept kept plain"
if {$swapped == 0} {
    error "scan swap: no flop was swapped"
}

write_db $::env(RESULTS)/scan.odb
