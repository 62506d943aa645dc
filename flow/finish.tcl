# ============================================================================
# finish.tcl
# Filler, final database, DEF and parasitics
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)

# ============================================================================
# Filler
# ============================================================================

# Plain fillers only. Decap cells placed after routing can break spacing to
# the wires over them.
filler_placement $filler_cells
global_connect
check_placement -verbose

# ============================================================================
# Final views
# ============================================================================

# Both are written before extraction, which drops the router's patches. The
# netlist leaves out the fillers and taps, which have no function.
write_db $::env(FLOW_OUT)
write_def $::env(FLOW_OUT_DEF)
write_verilog -remove_cells [concat $filler_cells $tap_master] $::env(FLOW_OUT_NETLIST)

# ============================================================================
# Parasitics
# ============================================================================

extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(FLOW_OUT_SPEF)
