# ============================================================================
# place_repair.tcl
# Setup repair of the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $base_dont_use
set_dont_touch [get_cells $port_buffers_kept]
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
puts [format "before repair: setup WNS %.1f ps, TNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

repair_timing -setup -setup_margin $place_setup_margin

detailed_placement
check_placement -verbose

estimate_parasitics -placement
puts [format "after repair: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

write_db $::env(FLOW_OUT)
