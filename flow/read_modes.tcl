# ============================================================================
# read_modes.tcl
# Functional and shift constraints at both corners
# ============================================================================

# The functional mode takes the corners' own scenes, and the shift mode
# gets a scene at each corner, so repair sees the shift paths too. The scan
# inputs are false paths in the functional mode and need hold in shift.
proc read_modes {} {
    global corner_libraries
    read_sdc -mode func $::env(FLOW_SDC)
    read_sdc -mode shift $::env(FLOW_SHIFT_SDC)
    foreach corner [dict keys $corner_libraries] {
        if {[sta::find_scene shift_$corner] eq "NULL"} {
            define_scene shift_$corner -mode shift -liberty [dict get $corner_libraries $corner]
        }
    }
    if {[info exists ::clock_tree_built] && $::clock_tree_built} {
        foreach mode {func shift} {
            set_mode $mode
            set_propagated_clock [all_clocks]
        }
    }
    set_mode func
}
