# ============================================================================
# global_route.tcl
# Global routing, antenna check and repair on routes
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_modes.tcl]
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $base_dont_use
set_dont_touch [get_cells $port_buffers_kept]
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Routing
# ============================================================================

foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

global_route -congestion_report_file $::env(FLOW_REPORTS)/congestion.rpt

# ============================================================================
# Antennas
# ============================================================================

# The kit's technology LEF states no antenna rules and the library has no
# diode, so the check is run to show it clean and nothing is repaired.
set antenna_violations [check_antennas]
puts "antenna violations: $antenna_violations"

# ============================================================================
# Repair on global routes
# ============================================================================

estimate_parasitics -global_routing
puts [format "global routes: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# The placement estimate of a long branch misses its routed delay by up to
# 20 ps, so the macro branches are checked again on the global routes.
source [file join [file dirname [info script]] netlist_trace.tcl]
source [file join [file dirname [info script]] macro_branch.tcl]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
lassign [standing_branches $block] branches macro_pins

global_route -start_incremental
hang_macros $block $branches $macro_pins
feed_tap_enables $block
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# A margin of 10 % keeps the routed slew of long nets under the limit when
# a late revision's router moves their neighbours: base nets within 2 % of
# the limit broke it in the metal revision.
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin $route_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental

estimate_parasitics -global_routing
puts [format "after repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

write_db $::env(FLOW_OUT)
