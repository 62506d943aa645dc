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
# The resolution gives the picture its width in pixels, so no image tool
# has to scale it afterwards.
set area {}
set block [ord::get_db_block]
set die [$block getDieArea]
set width_um [expr {double([$die xMax] - [$die xMin]) / [$block getDbUnitsPerMicron]}]
if {[info exists env(PICTURE_AREA)] && $env(PICTURE_AREA) ne ""} {
    set area [list -area $env(PICTURE_AREA)]
    lassign $env(PICTURE_AREA) x1 y1 x2 y2
    set width_um [expr {abs($x2 - $x1)}]
}
set resolution [expr {$width_um / $env(PICTURE_WIDTH)}]
save_image -resolution $resolution {*}$area \
    -display_option {Nets/Power false} \
    -display_option {Nets/Ground false} \
    -display_option {Layers/M5 false} \
    -display_option {Layers/M6 false} \
    -display_option {Layers/M7 false} \
    $env(PICTURE_OUT)
