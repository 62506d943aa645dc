# ============================================================================
# detail_route.tcl
# Detailed routing of pcs_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_modes.tcl]
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -droute_end_iter      $route_iterations \
    -or_seed              $route_seed \
    -output_drc           $::env(FLOW_REPORTS)/route_drc.rpt \
    -verbose 1

write_db $::env(FLOW_OUT)
