# ============================================================================
# read_libraries.tcl
# SS Liberty of the cells and macros in use
# ============================================================================

foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_SS_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_SS_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}
