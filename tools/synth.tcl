# ===========================================================================
# synth.tcl: gatesyn script for the flat copperhead_sch netlist
# ===========================================================================
# Called as: gatesyn tools/synth.tcl OUT_DIR SDC FILE...
# Libraries, don't-use patterns and the thread count come from the environment.

lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

# Libraries
foreach lib $::env(SLOW_LIBS) {
    read_liberty $lib
}
foreach lib $::env(MACRO_SLOW_LIBS) {
    read_liberty $lib
}
set_dont_use $::env(DONT_USE_CELLS)
set_thread_count $::env(THREADS)

# Design
read_rtl -top $::env(TOP) -unit_per_file {*}$rtl_files

# Registers keep their names and polarity, so that the scan swap, the
# equivalence check and the sign-off rtl check can pair them by name.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers
set_reset_inputs {rst_core_n rst_mem_n rst_fab_n}

read_sdc -read_dir /opt/signoff $sdc_file

# Build
synthesize -stages $out_dir/stages
report_results
report_cell_usage -flat > $out_dir/cells.rpt
report_checks -path_count 20 -group_path_count 5 > $out_dir/timing.rpt
write_netlist $out_dir/synth.v

# Vt mix: SLVT stays at or below 35% of the cells
set counts [dict create R 0 L 0 SL 0]
set netlist [open $out_dir/synth.v]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*\w+_ASAP7_75t_(R|L|SL)\s} $line -> flavor]} {
        dict incr counts $flavor
    }
}
close $netlist
set total [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
set slvt_share [expr {100.0 * [dict get $counts SL] / $total}]
puts [format "vt mix: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%)" \
          $total [dict get $counts L] [dict get $counts R] [dict get $counts SL] $slvt_share]
if {$slvt_share > 35.0} {
    error "SLVT share of [format %.1f $slvt_share]% is above 35%"
}
