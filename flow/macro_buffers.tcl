# ===========================================================================
# macro_buffers.tcl: buffers strung in front of macro inputs
# ===========================================================================

# Counts the buffers between each macro input and its logic driver, which
# is where hold repair pads the macros' 50 ps hold time.
proc macro_input_buffers {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal]} continue
            set net [$iterm getNet]
            while {$net ne "NULL" && [$net getITermCount] == 2} {
                set driver [$net getFirstOutput]
                if {$driver eq "NULL"} break
                set master [[[$driver getInst] getMaster] getName]
                if {![get_property [lindex [get_lib_cells */$master] 0] is_buffer]} break
                incr count
                foreach input [[$driver getInst] getITerms] {
                    if {[$input isInputSignal]} {
                        set net [$input getNet]
                    }
                }
            }
        }
    }
    return $count
}
