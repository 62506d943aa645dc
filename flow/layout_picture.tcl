# ============================================================================
# layout_picture.tcl
# Layout picture of a DEF, without the power grid
# ============================================================================

set platform $env(PLATFORM_DIR)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach lef [glob $platform/lef/asap7sc7p5t_28_*_1x_220121a.lef] {
    read_lef $lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    read_lef $platform/lef/$macro.lef
}
read_def $env(PICTURE_DEF)

# Cells are drawn only above a few pixels each, so the picture is taken at
# 0.15 um a pixel and scaled down afterwards.
# PICTURE_AREA, when given, draws only that window (x1 y1 x2 y2 in um).
set area {}
if {[info exists env(PICTURE_AREA)] && $env(PICTURE_AREA) ne ""} {
    set area [list -area $env(PICTURE_AREA)]
}
save_image -resolution 0.15 {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $env(PICTURE_OUT)
