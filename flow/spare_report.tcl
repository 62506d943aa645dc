# ============================================================================
# spare_report.tcl
# Spare cells by kind and cluster, and their reach
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

read_db $::env(FLOW_IN)
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]

# ============================================================================
# Spares and clusters
# ============================================================================

# A cluster is named by the part of a spare's name before its group and
# index, so spare_grid_3_1_0_7 belongs to grid_3_1. Tie cells count apart.
set kinds {}
set regions {}
set centres {}
set spare_area 0.0
set tie_count 0
set cell_count 0
set slvt_count 0
set registers {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set master_name [$master getName]
    if {[string match TAPCELL* $master_name]} continue
    incr cell_count
    if {[string match "*_SL" $master_name]} { incr slvt_count }
    set name [$inst getName]
    if {![string match "${spare_prefix}*" $name]} {
        if {[string match SDF* $master_name]} { lappend registers $inst }
        continue
    }
    if {![regexp "^${spare_prefix}(.+)_(\\d+)_(tie_\\d+|one|\\d+)\$" $name -> cluster group index]} {
        error "spare report: $name does not follow the spare naming"
    }
    lassign [$inst getLocation] x y
    dict lappend centres $cluster [list $x $y]
    if {[string match TIE* $master_name]} {
        incr tie_count
        continue
    }
    regsub {(_\d+)+$} $cluster {} region
    dict incr kinds $master_name
    dict incr regions $region
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
if {![dict size $kinds]} {
    error "spare report: the layout holds no spare cells"
}

set logic_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW}} continue
    set logic_area [expr {$logic_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}

set spares [tcl::mathop::+ {*}[dict values $kinds]]
puts [format "spares: %d cells and %d tie cells, %.1f um2, %.2f %% of the cell area" \
    $spares $tie_count $spare_area [expr {100 * $spare_area / $logic_area}]]
foreach master [lsort [dict keys $kinds]] {
    puts [format "spare kind    %-24s %5d" $master [dict get $kinds $master]]
}
foreach region [lsort [dict keys $regions]] {
    puts [format "spare region  %-24s %5d" $region [dict get $regions $region]]
}
puts [format "slvt share: %.2f %% of %d cells, spares included (limit %.0f %%)" \
    [expr {100.0 * $slvt_count / $cell_count}] $cell_count [expr {100 * $slvt_share_most}]]

# ============================================================================
# Reach
# ============================================================================

# Distance from every register to the centre of its nearest cluster. The
# registers of the macro channels are counted apart, as the channels take no
# spares.
set points {}
dict for {cluster places} $centres {
    set xs [lmap place $places { lindex $place 0 }]
    set ys [lmap place $places { lindex $place 1 }]
    lappend points [list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]]
}
set row_top [$core yMin]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        set row_top [expr {max($row_top, [$box yMax])}]
    }
}
set band {}
set channel {}
foreach inst $registers {
    lassign [$inst getLocation] x y
    set least 1e18
    foreach point $points {
        lassign $point px py
        set distance [expr {hypot($px - $x, $py - $y)}]
        if {$distance < $least} { set least $distance }
    }
    if {$y < $row_top} {
        lappend channel [expr {$least / $dbu}]
    } else {
        lappend band [expr {$least / $dbu}]
    }
}
foreach {part distances} [list band $band channels $channel] {
    if {![llength $distances]} {
        puts "reach $part: no register"
        continue
    }
    set sorted [lsort -real $distances]
    set within [llength [lmap distance $sorted { expr {$distance <= 20.0 ? 1 : [continue]} }]]
    puts [format "reach %-8s %6d registers, median %.1f um, 95 %% %.1f um, largest %.1f um, within 20 um %.1f %%" \
        $part [llength $sorted] [lindex $sorted [expr {[llength $sorted] / 2}]] \
        [lindex $sorted [expr {int(0.95 * [llength $sorted])}]] [lindex $sorted end] \
        [expr {100.0 * $within / [llength $sorted]}]]
}
