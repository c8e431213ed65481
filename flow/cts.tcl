# ===========================================================================
# cts.tcl: clock trees of every mode, built under shift
# ===========================================================================

source [file dirname [info script]]/load.tcl

read_db $::env(RESULTS)/place.odb
read_constraints $::env(SDC_SHIFT)
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# The trees are built under the shift constraints. There clk_scan reaches
# every flop through the three switches, so the builder balances the core,
# mem and fab trees against each other, as the shift paths between them
# need, and gives clk_scan's own net a tree of clock buffers. The source
# clocks reach only the OCC control flops and clock gates near the ports.
#
# The platform's clock wire estimate is M1-like. The trunks run on M5 and
# above, so the trees are built and timed with M5's values. SLVT buffers
# keep the core tree under 420 ps at SS: with RVT BUFx12 it reached 486 ps.
set_wire_rc -clock -layer M5

clock_tree_synthesis -root_buf BUFx24_ASAP7_75t_SL \
    -buf_list {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}

# clk_scan is held low in func, so its tree is a constant data net there.
# It is kept as built, so that repair in func never buffers it.
set block [ord::get_db_block]
set switches {u_occ_core.u_switch.u_switch u_occ_mem.u_switch.u_switch
              u_fab_clock_switch.u_switch.u_switch}
set scan_nets [list clk_scan]
set scan_cells {}
for {set index 0} {$index < [llength $scan_nets]} {incr index} {
    foreach iterm [[$block findNet [lindex $scan_nets $index]] getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || [$inst getName] in $switches} continue
        set master [[$inst getMaster] getName]
        if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} {
            error "cts: clk_scan reaches [$inst getName] outside the switches"
        }
        lappend scan_cells [$inst getName]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal]} {
                lappend scan_nets [[$output getNet] getName]
            }
        }
    }
}
set_dont_touch [get_nets $scan_nets]
set_dont_touch [get_cells $scan_cells]
puts "cts: clk_scan tree of [llength $scan_cells] buffers kept as built"

write_db $::env(RESULTS)/cts_trees.odb
