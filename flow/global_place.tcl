# ============================================================================
# global_place.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# test_mode is held by case analysis, which buffer_ports passes over.
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# ============================================================================
# Placement
# ============================================================================

global_placement -timing_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_OUT_DEF)
