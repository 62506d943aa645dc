# ============================================================================
# break_gate_tap.tcl
# Scratch layout with a run-break decision path into a gate enable
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set block [ord::get_db_block]

# Worst decision path
# The tap is placed at this path's endpoint, not at the decision flop, so the
# gate path becomes the worst path from the decision. From the flop output
# it comes out far slower than the paths into label allocation.
set decision [get_pins -quiet -of_objects [get_cells -quiet u_run_former.decide_match*] -filter "direction == output"]
if {![llength $decision]} {
    error "gate tap: no break decision flop found"
}
set found [find_timing_paths -from $decision -path_delay max]
if {![llength $found]} {
    error "gate tap: no timed path from the break decision"
}
set end_name [get_full_name [get_property [lindex $found 0] endpoint]]
set end_pin [$block findITerm $end_name]
set tap_net [$end_pin getNet]
lassign [[$end_pin getInst] getLocation] end_x end_y

# Nearest clock gate
set gate ""
set gate_distance 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set distance [expr {abs($x - $end_x) + abs($y - $end_y)}]
    if {$gate eq "" || $distance < $gate_distance} {
        set gate $inst
        set gate_distance $distance
    }
}
if {$gate eq ""} {
    error "gate tap: no clock gate in the layout"
}

# Buffer from the endpoint net to the gate enable
# The gate leaves its own enable net, and neither the buffer's pins nor its
# output net are in the SPEF, so the copy serves the timing check only and
# is never taken further.
set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] break_gate_tap_buffer]
set enable_net [odb::dbNet_create $block break_gate_tap_enable]
[$buffer findITerm A] connect $tap_net
[$buffer findITerm Y] connect $enable_net
set enable [$gate findITerm ENA]
$enable disconnect
$enable connect $enable_net
$buffer setLocation $end_x $end_y
$buffer setPlacementStatus PLACED

puts [format "gate_tap  %s (net %s) to %s/ENA through %s, %.1f um apart" \
    $end_name [$tap_net getName] [$gate getName] [$buffer getName] \
    [expr {$gate_distance / double([$block getDbUnitsPerMicron])}]]
write_db $::env(FLOW_OUT)
