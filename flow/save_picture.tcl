# ============================================================================
# save_picture.tcl
# Layout picture of pcs_top from its DEF
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
read_def $::env(FLOW_IN)

# Supply straps would hide the cells at this size. The display controls
# need the graphical mode, which writes no image offscreen, so the straps
# are taken out of this session's copy instead.
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach wire [$net getSWires] {
        odb::dbSWire_destroy $wire
    }
}

save_image -width $picture_width $::env(FLOW_OUT)
