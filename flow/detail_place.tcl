# ============================================================================
# detail_place.tcl
# Electrical repair and legal placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $base_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

estimate_parasitics -placement
repair_design -case_ports

detailed_placement
check_placement -verbose

report_design_area
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_OUT_DEF)
write_verilog $::env(FLOW_OUT_NETLIST)
