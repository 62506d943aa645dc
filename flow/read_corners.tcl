# ============================================================================
# read_corners.tcl
# SS and FF Liberty for clock tree and routing
# ============================================================================

define_corners ss ff

foreach {corner tag} {ss SS ff FF} {
    foreach vt $vt_flavours {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    }

    # The macros have one typical view, which serves both corners.
    foreach macro $macro_masters {
        read_liberty -corner $corner $lib_dir/$macro.lib
    }
}
