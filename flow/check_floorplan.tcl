# ============================================================================
# check_floorplan.tcl
# Floorplan and scan targets on the placed design
# ============================================================================

# Reads an .odb or a DEF. A DEF of the placed design with scan_en moved to
# the south edge fails the pin check, as recorded in the floorplan run record.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] netlist_trace.tcl]
source $scan_chain_file
set_thread_count $thread_count

set design $::env(FLOW_IN)
if {[file extension $design] eq ".def"} {
    read_lef $lef_dir/asap7_tech_1x_201209.lef
    foreach vt $vt_flavours {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
    foreach macro $macro_masters {
        read_lef $lef_dir/$macro.lef
    }
    read_def $design
} else {
    read_db $design
}

set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set dbu   [expr {double([$block getDefUnits])}]
set failures {}

proc figure {name value} {
    puts [format "%-28s %s" $name $value]
}

proc fail {text} {
    lappend ::failures $text
}

# ============================================================================
# Outline and utilization
# ============================================================================

set die  [$block getDieArea]
set core [$block getCoreArea]
set core_width  [expr {[$core dx] / $dbu}]
set core_height [expr {[$core dy] / $dbu}]

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ni {CORE_SPACER}} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]

figure die_um        [format "%.3f x %.3f" [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
figure core_um       [format "%.3f x %.3f" $core_width $core_height]
figure cell_area_um2 [format "%.1f" $cell_area]
figure utilization   [format "%.2f %%" [expr {100 * $utilization}]]

if {abs($utilization - $target_utilization) > $utilization_tolerance} {
    fail [format "utilization %.2f %% misses %.0f %%" [expr {100 * $utilization}] [expr {100 * $target_utilization}]]
}
set die_aspect_found [expr {double([$die dx]) / [$die dy]}]
figure die_aspect [format "%.4f" $die_aspect_found]
if {abs($die_aspect_found - $die_aspect) > $die_aspect_tolerance * $die_aspect} {
    fail [format "die aspect %.4f is not %.1f, long side east-west" $die_aspect_found $die_aspect]
}

# ============================================================================
# Threshold voltage share
# ============================================================================

# ASAP7 names a cell's flavour by the suffix of its master (_SL for SLVT).
set cell_count 0
set slvt_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
    incr cell_count
    if {[string match "*_SL" [$master getName]]} { incr slvt_count }
}
set slvt_share [expr {$cell_count ? double($slvt_count) / $cell_count : 1.0}]
figure cells      $cell_count
figure slvt_share [format "%.2f %% (%d cells)" [expr {100 * $slvt_share}] $slvt_count]
if {!$cell_count} {
    fail "no standard cell is placed"
} elseif {$slvt_share > $slvt_share_most} {
    fail [format "SLVT cells are %.2f %% of all cells, over %.0f %%" [expr {100 * $slvt_share}] [expr {100 * $slvt_share_most}]]
}

# ============================================================================
# Macros: row order, orientation and keep-outs
# ============================================================================

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc slot_of {inst slots} {
    foreach slot $slots {
        if {[string match "*.${slot}.*" [$inst getName]]} { return $slot }
    }
    return ""
}

set row_slots  [lmap {slot orient next} $macro_row { set slot }]
set band_slots [lmap {slot orient east south} $band_macros { set slot }]

set row {}
set row_top 0
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box yMin] == [$core yMin]} {
        lappend row [list [$box xMin] $inst]
        set row_top [expr {max($row_top, [$box yMax])}]
    }
}
set row [lmap entry [lsort -integer -index 0 $row] { lindex $entry 1 }]

set order [lmap inst $row { slot_of $inst $row_slots }]
figure macro_row [join $order " "]
if {$order ne $row_slots} {
    fail "macro row reads [join $order { }], not [join $row_slots { }]"
}

set at 0
set gaps {}
foreach {slot orient next} $macro_row {
    set inst [lindex $row $at]
    incr at
    if {$inst eq ""} break
    if {[$inst getOrient] ne $orient} {
        fail "$slot is [$inst getOrient], not $orient"
    }
    set following [lindex $row $at]
    set gap [expr {$following eq "" ? [$core xMax] - [[$inst getBBox] xMax] : [[$following getBBox] xMin] - [[$inst getBBox] xMax]}]
    set gap [expr {$gap / $dbu}]
    if {$next eq "channel"} {
        lappend gaps [format %.2f $gap]
        if {$gap < $channel_least} { fail [format "channel after %s is %.2f um" $slot $gap] }
    } elseif {$gap != 0} {
        fail [format "%s and the next macro leave %.2f um between their backs" $slot $gap]
    }
}
figure channels_um [join $gaps " "]

foreach {slot orient east_offset south_offset} $band_macros {
    set found [lsearch -all -inline -glob [lmap inst $macros { $inst getName }] "*.${slot}.*"]
    if {[llength $found] != 1} {
        fail "band macro $slot matches [llength $found] instances"
        continue
    }
    set inst [$block findInst [lindex $found 0]]
    if {[$inst getOrient] ne $orient} { fail "$slot is [$inst getOrient], not $orient" }
    if {[[$inst getBBox] yMin] < $row_top} { fail "$slot is not above the macro row" }
    if {[[$inst getBBox] xMin] < [$core xMin] + [$core dx] / 2} { fail "$slot is not in the east of the logic band" }
}
if {[llength $macros] != [llength $row_slots] + [llength $band_slots]} {
    fail "[llength $macros] macros, not [expr {[llength $row_slots] + [llength $band_slots]}]"
}

# No cell but a tap lies in a macro's halo.
set halo [expr {round($macro_halo * $dbu) - 1}]
set intruders 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr intruders
            if {$intruders <= 5} { fail "[$inst getName] lies in the halo of [$macro getName]" }
        }
    }
}
figure halo_intruders $intruders

# ============================================================================
# Pins
# ============================================================================

# The specification's edge of each interface.
set edges {
    pts_*       west
    lbl_*       east
    dsc_*       east
    ahb_*       north
    irq         north
    scan_*      north
    test_mode   north
    core_clk    north
    core_rst_n  north
    hclk        north
    hresetn     north
}

set counts {north 0 south 0 east 0 west 0}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set pins [$bterm getBPins]
    if {![llength $pins]} {
        fail "port $name has no pin"
        continue
    }
    set box [lindex [[lindex $pins 0] getBoxes] 0]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } else {
        fail "pin $name is not on the die edge"
        continue
    }
    dict incr counts $side
    set wanted ""
    foreach {pattern edge} $edges {
        if {[string match $pattern $name]} { set wanted $edge; break }
    }
    if {$wanted eq ""} {
        fail "pin $name belongs to no interface"
    } elseif {$side ne $wanted} {
        fail "pin $name is on the $side edge, not the $wanted"
    }
    set layer [[$box getTechLayer] getName]
    if {$layer ni {M4 M5 M6 M7}} { fail "pin $name is on $layer" }
}
figure pins [join [lmap {side count} $counts { format "%s %d" $side $count }] ", "]

# ============================================================================
# Routing layers
# ============================================================================

set top_signal [lindex [split $signal_layers -] end]
set top_clock  [lindex [split $clock_layers -] end]
foreach top [list $top_signal $top_clock] {
    if {[[$tech findLayer $top] getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        fail "the flow routes up to $top"
    }
}

set high 0
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            set layer [$wire getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > 7} { incr high }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > 7} { incr high }
        }
    }
}
figure shapes_above_M7 $high
figure routing_layers "signal $signal_layers, clock $clock_layers"
if {$high} { fail "$high shapes lie on M8 or M9" }

# ============================================================================
# Supplies
# ============================================================================

foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        fail "supply $net: $message"
    }
}

# ============================================================================
# Scan chains
# ============================================================================

set domains [clock_domains $block]
set stages  [synchronizer_stages $domains {core_rst_n}]
set covered {}
set lengths {}
set chain_count 0
foreach bterm [$block getBTerms] {
    if {![regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> number]} continue
    incr chain_count
    set chain {}
    set net [$bterm getNet]
    while {1} {
        set next [net_loads $net SI]
        if {[llength $next] != 1} break
        set flop [lindex $next 0]
        if {[dict exists $covered $flop]} {
            fail "scan chain $number runs through [$flop getName] twice"
            break
        }
        dict set covered $flop $number
        lappend chain $flop
        set net [[$flop findITerm QN] getNet]
    }
    if {[llength $next] > 1} {
        fail "scan chain $number forks after [llength $chain] flops"
    }

    # The last flop reaches the port through buffers alone.
    set source [net_source [[$block findBTerm "scan_out\[$number\]"] getNet] 0]
    if {![llength $chain] || $source eq "" || [is_port $source] || [$source getInst] ne [lindex $chain end]} {
        fail "scan chain $number does not end at scan_out\[$number\]"
    }
    if {[dict exists $stages [lindex $chain end]]} {
        fail "scan chain $number ends on the synchronizer stage [[lindex $chain end] getName]"
    }

    set clocks [lsort -unique [lmap flop $chain { dict get $domains $flop }]]
    set wanted ""
    foreach {clock numbers} $scan_chain_clocks {
        if {$number in $numbers} { set wanted $clock }
    }
    if {$clocks ne $wanted} {
        fail "scan chain $number shifts on [join $clocks { and }], not $wanted"
    }
    dict lappend lengths $wanted [llength $chain]
}

figure scan_chains $chain_count
foreach {clock counts} $lengths {
    figure "scan_lengths_$clock" [join $counts " "]
    if {[tcl::mathfunc::max {*}$counts] - [tcl::mathfunc::min {*}$counts] > $chain_spread} {
        fail "$clock chains are not balanced: [join $counts { }]"
    }
}
# The domains part the flops unevenly, so balance is judged by the longest
# chain against an equal share of all scan flops.
set every [concat {*}[dict values $lengths]]
if {[llength $every]} {
    set share [expr {double([tcl::mathop::+ {*}$every]) / [llength $every]}]
    set excess [expr {[tcl::mathfunc::max {*}$every] / $share - 1}]
    figure scan_longest_over_share [format "%.3f" [expr {1 + $excess}]]
    if {$excess > $chain_excess} {
        fail [format "the longest chain is %.0f %% over an equal share" [expr {100 * $excess}]]
    }
}
if {$chain_count != [llength [concat {*}[dict values $scan_chain_clocks]]]} {
    fail "$chain_count scan chains"
}
set missed [expr {[dict size $domains] - [dict size $covered]}]
figure scan_flops "[dict size $covered] of [dict size $domains]"
if {$missed} { fail "$missed scan flops are on no chain" }

# ============================================================================
# Room for the late change
# ============================================================================

# The late change adds its cells beside the run former's class, window and
# decision registers, next to the ring-state macro. The window is their
# outline grown by eco_room_margin, and fillers count as free sites.
set room_lx 1e18
set room_ly 1e18
set room_ux -1e18
set room_uy -1e18
foreach inst [$block getInsts] {
    if {![regexp $eco_room_registers [$inst getName]]} continue
    set box [$inst getBBox]
    set room_lx [expr {min($room_lx, [$box xMin])}]
    set room_ly [expr {min($room_ly, [$box yMin])}]
    set room_ux [expr {max($room_ux, [$box xMax])}]
    set room_uy [expr {max($room_uy, [$box yMax])}]
}

proc overlap {box lx ly ux uy} {
    set width  [expr {min([$box xMax], $ux) - max([$box xMin], $lx)}]
    set height [expr {min([$box yMax], $uy) - max([$box yMin], $ly)}]
    expr {$width > 0 && $height > 0 ? double($width) * $height : 0.0}
}

if {$room_lx > $room_ux} {
    fail "no register matches $eco_room_registers"
} else {
    set grow [expr {round($eco_room_margin * $dbu)}]
    set room_lx [expr {max($room_lx - $grow, [$core xMin])}]
    set room_ly [expr {max($room_ly - $grow, [$core yMin])}]
    set room_ux [expr {min($room_ux + $grow, [$core xMax])}]
    set room_uy [expr {min($room_uy + $grow, [$core yMax])}]
    set row_area 0.0
    foreach row [$block getRows] {
        set row_area [expr {$row_area + [overlap [$row getBBox] $room_lx $room_ly $room_ux $room_uy]}]
    }
    set taken 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_SPACER}} continue
        set taken [expr {$taken + [overlap [$inst getBBox] $room_lx $room_ly $room_ux $room_uy]}]
    }
    set room_free [expr {$row_area > 0 ? 1 - $taken / $row_area : 0.0}]
    figure eco_room_window_um [format "%.3f %.3f %.3f %.3f" [expr {$room_lx / $dbu}] [expr {$room_ly / $dbu}] \
        [expr {$room_ux / $dbu}] [expr {$room_uy / $dbu}]]
    figure eco_room_free [format "%.2f %% of %.1f um2 of rows" [expr {100 * $room_free}] [expr {$row_area / $dbu / $dbu}]]
    if {$room_free < $eco_room_least} {
        fail [format "the late change's window has %.2f %% free sites, under %.0f %%" [expr {100 * $room_free}] [expr {100 * $eco_room_least}]]
    }
}

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "FLOORPLAN FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] floorplan targets missed"
}
puts "FLOORPLAN PASS"
