# ============================================================================
# floorplan.tcl
# Outline, macro row, taps and pins of pcs_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

# ============================================================================
# Design
# ============================================================================

read_lef $lef_dir/asap7_tech_1x_201209.lef
foreach vt $vt_flavours {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $macro_masters {
    read_lef $lef_dir/$macro.lef
}
source [file join [file dirname [info script]] read_libraries.tcl]

read_verilog $::env(FLOW_NETLIST)
link_design $top_module
read_sdc $::env(FLOW_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ============================================================================
# Core size
# ============================================================================

# Utilization counts the cells as they will be in the layout, with scan
# flops, taps and macros. The cells grow by placement_growth after this
# point, which sizes the core between the placed and the routed layout.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    foreach {plain twin} $scan_twins {
        if {![regexp "^${plain}_(ASAP7_75t_.*)$" [$master getName] -> suffix]} continue
        set scan [$db findMaster ${twin}_$suffix]
        set cell_area [expr {$cell_area + (double([$scan getWidth]) - [$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

# Spare cells join the layout after global placement, so their area is
# counted here: the clusters beside the change, one grid cluster for each
# grid point over the logic band, and one mouth cluster for each channel, each
# group with its tie cells.
proc master_area {name} {
    set master [$::db findMaster $name]
    if {$master eq "NULL"} { error "floorplan: no master $name" }
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}
proc mix_area {mix} {
    set area 0.0
    set cells 0
    foreach {master count} $mix {
        set area [expr {$area + $count * [master_area $master]}]
        incr cells $count
    }
    set groups [expr {int(ceil(double($cells) / $::spare_group_cells))}]
    set inputs_per_group [expr {4 * $::spare_group_cells}]
    set ties [expr {$groups * (1 + int(ceil(double($inputs_per_group) / $::spare_tie_inputs)))}]
    list $area $cells $ties
}
set near_area 0.0
set near_cells 0
set near_ties 0
foreach {cluster pattern mix} $spare_near_clusters {
    lassign [mix_area $mix] area cells ties
    set near_area [expr {$near_area + $area}]
    incr near_cells $cells
    incr near_ties $ties
}
lassign [mix_area $spare_grid_mix] grid_area grid_cells grid_ties
lassign [mix_area $spare_mouth_mix] mouth_area mouth_cells mouth_ties
set tie_area [master_area $spare_tie_low]

set site_width 0.054
set row_height 0.27
set tap_master_cell [$db findMaster $tap_master]
set tap_area [expr {double([$tap_master_cell getWidth]) * [$tap_master_cell getHeight] / $dbu / $dbu}]

set row_macro_height 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_macro_height [expr {max($row_macro_height, double([[$inst getMaster] getHeight]) / $dbu)}]
    }
}
set channels [llength [lsearch -all $macro_row channel]]

# Each row has a tap every two tap distances and an endcap at both ends of
# each piece: one piece above the macro row, one in each channel beside it.
# The die is 3:2 and the core keeps core_margin inside it on every side, so
# the die height h solves (1.5 h - 2 m) (h - 2 m) = core area. The taps
# follow the outline, so the size is found twice.
set tap_count 0
set spare_area 0.0
for {set pass 0} {$pass < 2} {incr pass} {
    set total [expr {$cell_area * (1 + $placement_growth) + $macro_area + $tap_count * $tap_area + $spare_area}]
    set core_area [expr {$total / $target_utilization}]
    set die_height [expr {(($die_aspect + 1) * $core_margin + sqrt(pow(($die_aspect - 1) * $core_margin, 2) + $die_aspect * $core_area)) / $die_aspect}]
    set die_width  [expr {$die_height * $die_aspect}]
    set core_height [expr {$die_height - 2 * $core_margin}]
    set core_width  [expr {$die_width - 2 * $core_margin}]
    set rows [expr {$core_height / $row_height}]
    set macro_rows [expr {$row_macro_height / $row_height}]
    set tap_count [expr {$rows * ceil($core_width / (2.0 * $tap_distance)) + 2 * ($rows - $macro_rows + $channels * $macro_rows)}]
    set grid_points [expr {floor($core_width / $spare_grid_pitch + 0.5) * floor(($core_height - $row_macro_height) / $spare_grid_pitch + 0.5)}]
    set spare_area [expr {$near_area + $grid_points * $grid_area + $channels * $mouth_area + \
        ($near_ties + $grid_points * $grid_ties + $channels * $mouth_ties) * $tie_area}]
}
puts [format "spares: %d beside the change, about %d grid and %d mouth clusters, %.1f um2 with ties" \
    $near_cells [expr {int($grid_points)}] $channels $spare_area]

# The die goes to the database grid. The core starts core_margin from the
# south-west corner on the row and site grid, and what is left of a row or a
# site widens the north and east margins.
set die_ux [expr {round($die_width * $dbu) / double($dbu)}]
set die_uy [expr {round($die_height * $dbu) / double($dbu)}]
set core_height [expr {floor(($die_uy - 2 * $core_margin) / $row_height + 1e-9) * $row_height}]
set core_width  [expr {floor(($die_ux - 2 * $core_margin) / $site_width + 1e-9) * $site_width}]

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]

puts [format "cells %.1f um2, macros %.1f um2, die %.3f x %.3f um, core %.3f x %.3f um" $cell_area $macro_area $die_ux $die_uy $core_width $core_height]

initialize_floorplan -site asap7sc7p5t \
    -die_area  [list 0 0 $die_ux $die_uy] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# ============================================================================
# Macros
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc find_macro {macros slot} {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*.${slot}.*"]
    if {[llength $found] != 1} {
        error "macro slot $slot matches [llength $found] instances: $found"
    }
    return [lindex $found 0]
}

proc macro_size {block name} {
    set master [[$block findInst $name] getMaster]
    set dbu [$block getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

# The row's channels share what the macros leave of the core width.
set row_width 0.0
foreach {slot orient next} $macro_row {
    lassign [macro_size $block [find_macro $macros $slot]] width height
    set row_width [expr {$row_width + $width}]
}
set channel_width [expr {floor(($core_width - $row_width) / $channels / $site_width) * $site_width}]
puts [format "macro row %.2f um, %d channels of %.3f um" $row_width $channels $channel_width]
if {$channel_width < $channel_least} {
    error "the macro row leaves channels of only $channel_width um"
}

set x $core_lx
set row_top $core_ly
set placed {}
foreach {slot orient next} $macro_row {
    set name [find_macro $macros $slot]
    lassign [macro_size $block $name] width height
    place_macro -macro_name $name -location [list $x $core_ly] -orientation $orient
    lappend placed $name
    set x [expr {$x + $width}]
    set row_top [expr {max($row_top, $core_ly + $height)}]
    if {$next eq "channel"} {
        set x [expr {$x + $channel_width}]
    }
}

foreach {slot orient east_offset south_offset} $band_macros {
    set name [find_macro $macros $slot]
    lassign [macro_size $block $name] width height
    set x [expr {round(($core_ux - $east_offset - $width) / $site_width) * $site_width}]
    set y [expr {round(($row_top + $south_offset) / $row_height) * $row_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orient
    lappend placed $name
}

foreach inst $macros {
    if {[$inst getName] ni $placed} {
        error "macro [$inst getName] has no place in the floorplan"
    }
    $inst setPlacementStatus FIRM
}

# ============================================================================
# Taps
# ============================================================================

tapcell -distance $tap_distance \
    -tapcell_master $tap_master \
    -endcap_master $tap_master \
    -halo_width_x $macro_halo \
    -halo_width_y $macro_halo

# ============================================================================
# Pins
# ============================================================================

set sides {north {} west {} east {}}
set file [open $pin_order_file]
while {[gets $file line] >= 0} {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set side [lindex $line 0]
    if {![dict exists $sides $side]} {
        error "pin_order.cfg names the edge $side"
    }
    foreach word [lrange $line 1 end] {
        if {[regexp {^(\w+)\[(\d+):(\d+)\]$} $word -> bus first last]} {
            set step [expr {$first > $last ? -1 : 1}]
            for {set bit $first} {$bit != $last + $step} {incr bit $step} {
                dict lappend sides $side "$bus\[$bit\]"
            }
        } else {
            dict lappend sides $side $word
        }
    }
}
close $file

set ordered [concat {*}[dict values $sides]]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getName] ni $ordered} {
        error "port [$bterm getName] is missing from pin_order.cfg"
    }
}
if {[llength $ordered] != [llength [lsort -unique $ordered]]} {
    error "pin_order.cfg names a port twice"
}

# North pins spread over the edge less its corners, side pins over the logic
# band above the macro row.
proc spread {names layer start end fixed horizontal} {
    set count [llength $names]
    set pitch [expr {($end - $start) / $count}]
    set at [expr {$start + $pitch / 2}]
    foreach name $names {
        set location [expr {$horizontal ? [list $at $fixed] : [list $fixed $at]}]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set at [expr {$at + $pitch}]
    }
}

spread [dict get $sides north] $pin_layer_north $pin_corner_keepout [expr {$die_ux - $pin_corner_keepout}] $die_uy 1
set band_bottom [expr {$row_top + $macro_halo + $pin_corner_keepout}]
set band_top    [expr {$die_uy - $pin_corner_keepout}]
spread [dict get $sides west] $pin_layer_side $band_bottom $band_top 0 0
spread [dict get $sides east] $pin_layer_side $band_bottom $band_top $die_ux 0

write_db $::env(FLOW_OUT)
