# ============================================================================
# write_views.tcl
# Abstract, constraints or timing model of pcs_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

set corner $::env(FLOW_CORNER)
set tag    [dict get {ss SS tt TT ff FF} $corner]

read_db $::env(FLOW_IN)
foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

set ::clock_tree_built 1

# ============================================================================
# Abstract and constraints
# ============================================================================

# The abstract blocks M1 to M7 over the whole block, because the chip routes
# over it on M8 and M9 only.
if {[info exists ::env(FLOW_OUT_LEF)]} {
    read_sdc $::env(FLOW_SDC)
    set_propagated_clock [all_clocks]
    write_sdc $::env(FLOW_OUT_SDC)
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT_LEF)
    exit
}

# ============================================================================
# Timing model
# ============================================================================

# The driving cell is left out, because the chip times the block's inputs
# with its own drivers.
set ::views_without_driver 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(FLOW_OUT_LIB)
