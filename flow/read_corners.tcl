# ============================================================================
# read_corners.tcl
# SS and FF Liberty for clock tree and routing
# ============================================================================

define_corners ss ff

set corner_libraries {}
foreach {corner tag} {ss SS ff FF} {
    foreach vt $vt_flavours {
        dict lappend corner_libraries $corner \
            $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib \
            $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz \
            $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz \
            $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
    }

    # The macros have one typical view, which serves both corners.
    foreach macro $macro_masters {
        dict lappend corner_libraries $corner $lib_dir/$macro.lib
    }

    foreach file [dict get $corner_libraries $corner] {
        read_liberty -corner $corner $file
    }
}
