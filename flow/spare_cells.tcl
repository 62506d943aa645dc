# ============================================================================
# spare_cells.tcl
# Spare cell clusters on the globally placed logic
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ============================================================================
# Logic density
# ============================================================================

# A map of the placed cell area in square bins. Macros and their halos count
# as full bins, so no cluster lands on them.
set bin [expr {round($spare_density_bin * $dbu)}]
set columns [expr {[$core dx] / $bin + 1}]
set rows    [expr {[$core dy] / $bin + 1}]
set density {}
set macro_boxes {}
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set box [$inst getBBox]
    if {[$master isBlock]} {
        lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        continue
    }
    if {[$master getType] ne "CORE"} continue
    set column [expr {(([$box xMin] + [$box xMax]) / 2 - [$core xMin]) / $bin}]
    set row    [expr {(([$box yMin] + [$box yMax]) / 2 - [$core yMin]) / $bin}]
    dict incr density "$column $row" [expr {[$master getWidth] * [$master getHeight]}]
}

proc in_macro {x y} {
    foreach box $::macro_boxes {
        lassign $box lx ly ux uy
        if {$x >= $lx && $x <= $ux && $y >= $ly && $y <= $uy} { return 1 }
    }
    return 0
}

proc bin_density {column row} {
    set x [expr {[$::core xMin] + $column * $::bin + $::bin / 2}]
    set y [expr {[$::core yMin] + $row * $::bin + $::bin / 2}]
    if {$column < 0 || $row < 0 || $column >= $::columns || $row >= $::rows || [in_macro $x $y]} {
        return 1e18
    }
    expr {[dict exists $::density "$column $row"] ? [dict get $::density "$column $row"] : 0}
}

# The least dense bin within reach of a point, and whether logic lies near it
proc least_dense {x y reach} {
    set span [expr {int(ceil($reach * $::dbu / $::bin))}]
    set centre_column [expr {($x - [$::core xMin]) / $::bin}]
    set centre_row    [expr {($y - [$::core yMin]) / $::bin}]
    set best {}
    for {set column [expr {$centre_column - $span}]} {$column <= $centre_column + $span} {incr column} {
        for {set row [expr {$centre_row - $span}]} {$row <= $centre_row + $span} {incr row} {
            set value [bin_density $column $row]
            if {$value >= 1e18} continue
            if {![llength $best] || $value < [lindex $best 0]} {
                set best [list $value $column $row]
            }
        }
    }
    if {![llength $best]} { return {} }
    lassign $best -> column row
    list [expr {[$::core xMin] + $column * $::bin + $::bin / 2}] [expr {[$::core yMin] + $row * $::bin + $::bin / 2}]
}

proc logic_near {x y reach} {
    set span [expr {int(ceil($reach * $::dbu / $::bin))}]
    set centre_column [expr {($x - [$::core xMin]) / $::bin}]
    set centre_row    [expr {($y - [$::core yMin]) / $::bin}]
    for {set column [expr {$centre_column - $span}]} {$column <= $centre_column + $span} {incr column} {
        for {set row [expr {$centre_row - $span}]} {$row <= $centre_row + $span} {incr row} {
            set value [bin_density $column $row]
            if {$value > 0 && $value < 1e18} { return 1 }
        }
    }
    return 0
}

# ============================================================================
# Cluster building
# ============================================================================

# A group is at most spare_group_cells spares at one point with their own
# TIELO cells, so tie nets stay short. Every input pin is tied low, outputs
# stay open, and every spare and tie is dont_touch, so that no repair sizes
# or removes it. The tree stage frees the flops while it builds the tree,
# because a dont_touch flop stops the tree builder.
set spare_count 0
set spare_area 0.0
set kinds {}
set held {}

proc spare_inst {name master_name x y} {
    set master [$::db findMaster $master_name]
    if {$master eq "NULL"} {
        error "spare cells: no master $master_name"
    }
    set inst [odb::dbInst_create $::block $master $name]
    $inst setOrient R0
    $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc add_group {cluster group masters x y} {
    set inputs {}
    set index 0
    foreach master_name $masters {
        # Cells of a group sit in a small square around its point, and the
        # legalizer spreads them into free sites.
        set offset_x [expr {round((($index % 4) - 1.5) * 0.8 * $::dbu)}]
        set offset_y [expr {round((($index / 4) % 4 - 1.5) * 0.27 * $::dbu)}]
        set inst [spare_inst "$::spare_prefix${cluster}_${group}_$index" $master_name \
            [expr {$x + $offset_x}] [expr {$y + $offset_y}]]
        foreach mterm [[$inst getMaster] getMTerms] {
            if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
            lappend inputs [$inst findITerm [$mterm getName]]
        }
        lappend ::held $inst
        set master [$inst getMaster]
        set ::spare_area [expr {$::spare_area + double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
        dict incr ::kinds $master_name
        incr ::spare_count
        incr index
    }

    set ties [expr {max(1, int(ceil(double([llength $inputs]) / $::spare_tie_inputs)))}]
    for {set tie 0} {$tie < $ties} {incr tie} {
        set inst [spare_inst "$::spare_prefix${cluster}_${group}_tie_$tie" $::spare_tie_low $x [expr {$y + round(0.54 * $::dbu)}]]
        lappend ::held $inst
        set net [odb::dbNet_create $::block "$::spare_prefix${cluster}_${group}_low_$tie"]
        [$inst findITerm L] connect $net
        foreach iterm [lrange $inputs [expr {$tie * $::spare_tie_inputs}] [expr {($tie + 1) * $::spare_tie_inputs - 1}]] {
            $iterm connect $net
        }
        dict incr ::kinds $::spare_tie_low
    }
    set inst [spare_inst "$::spare_prefix${cluster}_${group}_one" $::spare_tie_high $x [expr {$y - round(0.54 * $::dbu)}]]
    lappend ::held $inst
    dict incr ::kinds $::spare_tie_high
}

proc expand {mix} {
    set masters {}
    foreach {master count} $mix {
        lappend masters {*}[lrepeat $count $master]
    }
    return $masters
}

# ============================================================================
# Clusters beside the late change
# ============================================================================

# The groups of a cluster are spread over the registers that its pattern
# names, in the order of their places, so every part of the change has
# spares beside it. Each group takes the least dense bin near its register:
# groups put on the registers themselves pushed the class stage's logic apart
# and made class_range's next value 120 ps later than in release 2.0.
set clusters {}
foreach {cluster pattern mix} $spare_near_clusters {
    set anchors {}
    foreach inst [$block getInsts] {
        if {[regexp $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend anchors [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {![llength $anchors]} {
        error "spare cells: no register matches $pattern for cluster $cluster"
    }
    set anchors [lsort -integer -index 0 [lsort -integer -index 1 $anchors]]
    set masters [expand $mix]
    set groups [expr {int(ceil(double([llength $masters]) / $spare_group_cells))}]
    for {set group 0} {$group < $groups} {incr group} {
        lassign [lindex $anchors [expr {int(($group + 0.5) * [llength $anchors] / $groups)}]] x y
        set point [least_dense $x $y $spare_grid_search]
        if {![llength $point]} {
            error "spare cells: no free bin near the registers of cluster $cluster"
        }
        set members [lrange $masters [expr {$group * $spare_group_cells}] [expr {($group + 1) * $spare_group_cells - 1}]]
        add_group $cluster $group $members {*}$point
        # The group's own area counts in the map, so the next group looks
        # elsewhere.
        lassign $point px py
        dict incr density "[expr {($px - [$core xMin]) / $bin}] [expr {($py - [$core yMin]) / $bin}]" [expr {$bin * $bin}]
    }
    puts [format "spare cluster %-14s %4d cells in %2d groups over %4d registers" $cluster [llength $masters] $groups [llength $anchors]]
    lappend clusters $cluster
}

# ============================================================================
# Grid over the logic band
# ============================================================================

# The grid starts at the top of the macro row, so no grid point falls in a
# channel.
set row_top [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        set row_top [expr {max($row_top, [$box yMax] + $halo)}]
    }
}
set pitch [expr {round($spare_grid_pitch * $dbu)}]
set grid_masters [expand $spare_grid_mix]
set grid_count 0
set skipped 0
for {set column 0} {[$core xMin] + ($column + 0.5) * $pitch < [$core xMax]} {incr column} {
    for {set row 0} {$row_top + ($row + 0.5) * $pitch < [$core yMax]} {incr row} {
        set x [expr {round([$core xMin] + ($column + 0.5) * $pitch)}]
        set y [expr {round($row_top + ($row + 0.5) * $pitch)}]
        if {[in_macro $x $y] || ![logic_near $x $y $spare_logic_reach]} {
            incr skipped
            continue
        }
        set point [least_dense $x $y $spare_grid_search]
        if {![llength $point]} {
            incr skipped
            continue
        }
        add_group grid_${column}_$row 0 $grid_masters {*}$point
        incr grid_count
    }
}
puts "spare grid: $grid_count clusters of [llength $grid_masters] cells, $skipped grid points over macros or far from logic"

# ============================================================================
# Channel mouths
# ============================================================================

# The channels between the row macros take no spares. Each gets a small
# cluster just north of its opening, in the logic band.
set row_macros {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        lappend row_macros [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set row_macros [lsort -integer -index 0 $row_macros]
lappend row_macros [list [$core xMax] [$core xMax] 0]
set mouth_masters [expand $spare_mouth_mix]
set mouth_count 0
foreach west [lrange $row_macros 0 end-1] east [lrange $row_macros 1 end] {
    lassign $west -> west_edge top
    set east_edge [lindex $east 0]
    if {$east_edge - $west_edge < $channel_least * $dbu} continue
    set x [expr {($west_edge + $east_edge) / 2}]
    set y [expr {$top + $halo + round(3.0 * $dbu)}]
    set point [least_dense $x $y $spare_density_bin]
    if {![llength $point]} {
        error "spare cells: no free bin at the mouth of the channel at x = [expr {$x / $dbu}] um"
    }
    add_group mouth_$mouth_count 0 $mouth_masters {*}$point
    incr mouth_count
}
puts "spare mouths: $mouth_count clusters of [llength $mouth_masters] cells"

# ============================================================================
# Supplies and record
# ============================================================================

global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

puts [format "spare cells: %d spares and %d tie cells, %.1f um2 of spares" $spare_count \
    [expr {[dict get $kinds $spare_tie_low] + [dict get $kinds $spare_tie_high]}] $spare_area]
foreach master [lsort [dict keys $kinds]] {
    puts [format "spare kind %-24s %5d" $master [dict get $kinds $master]]
}

write_db $::env(FLOW_OUT)
