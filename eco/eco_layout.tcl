# ============================================================================
# eco_layout.tcl
# Late revision on the routed base layout
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(FLOW_IN)

# The base reads only its own flavours, so the others of the late revision
# join the database here.
foreach vt $vt_flavours {
    if {[[ord::get_db] findMaster INVx1_ASAP7_75t_$vt] eq "NULL"} {
        read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
    }
}
source $flow_dir/read_corners.tcl
source $flow_dir/read_modes.tcl
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_dont_touch [get_cells $port_buffers_kept]
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

proc logic_cells {block} {
    set count 0
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE_SPACER"} { incr count }
    }
    return $count
}
set before [logic_cells $block]

# ============================================================================
# New netlist
# ============================================================================

# Fillers come out so that the new cells find sites next to the logic they
# join. The routed wires of every other net stay.
remove_fillers

foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}

# Every base cell is locked while the netlist changes, so the new cells take
# free sites and no base cell moves. The layout tool's own netlist update
# keeps every cell and wire that still serves and places and globally routes
# the rest. Repair stays off, because every added, moved or resized cell
# counts against the late revision's limit. A script that applied the patch
# cell by cell and placed the new cells itself gave -345 ps against -89 ps
# for the tool's update, so it was dropped.
set base_cells {}
foreach inst [$block getInsts] {
    set status [$inst getPlacementStatus]
    dict set base_cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName] $status]
    if {$status eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

source [file join [file dirname [info script]] .. tools eco_update.tcl]

# ============================================================================
# Port buffers and slew of the new nets
# ============================================================================

# Every base cell is held while the new nets are mended, so the repair can
# only size the new cells and buffer their nets. Changed nets lose their old
# wires and are routed again.
foreach inst [$block getInsts] {
    if {[dict exists $base_cells [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

global_route -start_incremental

# The update ties new loads of a buffered input to the port itself. They go
# behind the port's own buffer, as every other load of that input.
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT"} { continue }
    set net [$bterm getNet]
    set buffer ""
    set new_loads {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![dict exists $base_cells [$inst getName]]} {
            lappend new_loads $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            set buffer $inst
        }
    }
    if {$buffer eq "" || [llength $new_loads] == 0} { continue }
    set buffered [[$buffer findITerm Y] getNet]
    foreach iterm $new_loads {
        $iterm disconnect
        $iterm connect $buffered
    }
    foreach changed [list $net $buffered] {
        if {[$changed getWire] ne "NULL"} {
            odb::dbWire_destroy [$changed getWire]
        }
    }
    puts "eco: [llength $new_loads] loads of [$bterm getName] moved behind [$buffer getName]"
}

# Nets without a new cell are held too, so that the repair below buffers the
# new nets alone. Repair of every net at the global routes' estimate took 22
# buffers on base nets whose routed slew the base's sign-off passes, and
# broke the limit of 250 cells.
set held_nets {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set new 0
    foreach iterm [$net getITerms] {
        if {![dict exists $base_cells [[$iterm getInst] getName]]} {
            set new 1
            break
        }
    }
    if {!$new} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
# A margin of 10 % keeps the routed slew under the limit that sign-off
# reads after extraction.
estimate_parasitics -placement
repair_design -slew_margin 10 -cap_margin 10

# A new flop on a free leaf of the tree leads the gated flop that follows it
# in its chain, and such a scan hop missed hold at FF by up to 10.3 ps. The
# netlist update takes out a buffer of the patch on such a hop, so hold is
# repaired here, only where it lies under a small margin.
set eco_hold_margin 3.0
repair_timing -hold -hold_margin $eco_hold_margin
detailed_placement
global_route -end_incremental

foreach inst [$block getInsts] {
    $inst setDoNotTouch 0
}
foreach net $held_nets {
    $net setDoNotTouch 0
}

set added 0
set moved 0
set resized 0
set changes [open $::env(FLOW_REPORTS)/eco_cells.rpt w]
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} {
        incr added
        puts $changes "added [expr {[string match SDF* [[$inst getMaster] getName]] ? {register} : {cell}}] $name"
        continue
    }
    dict set kept $name 1
    lassign [dict get $base_cells $name] location master status
    if {[$inst getLocation] ne $location} {
        incr moved
        puts $changes "moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts $changes "resized $name"
    }
    $inst setPlacementStatus $status
}
set removed 0
foreach name [dict keys $base_cells] {
    if {![dict exists $kept $name]} {
        incr removed
        puts $changes "removed $name"
    }
}
close $changes
puts "eco cells: added $added, removed $removed, moved $moved, resized $resized"

estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -format end > $::env(FLOW_REPORTS)/eco_global_route_ends.rpt
puts [format "eco global routes: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# ============================================================================
# New registers on the clock tree
# ============================================================================

# Every new register must hang from a net of the existing tree, driven by a
# tree buffer or a clock gate, so the tree keeps its cells and only gains
# sinks.
set file [open $::env(FLOW_NEW_REGISTERS)]
set registers [lmap line [split [read $file] \n] { expr {[lindex $line 0] eq "new" ? [lindex $line 1] : [continue]} }]
close $file
foreach name $registers {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
        error "new register $name is not in the layout"
    }
    set net [[$inst findITerm CLK] getNet]
    set driver [lindex [lmap pin [$net getITerms] { expr {[$pin isOutputSignal] ? [$pin getInst] : [continue]} }] 0]
    if {$driver eq "" || !([string match clkbuf_* [$driver getName]] || [string match ICG* [[$driver getMaster] getName]])} {
        error "new register $name takes its clock from [$net getName], not from a net of the tree"
    }
    puts "eco: $name on [$net getName]"
}

# ============================================================================
# Routing
# ============================================================================

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -droute_end_iter      $route_iterations \
    -or_seed              $route_seed \
    -output_drc           $::env(FLOW_REPORTS)/eco_route_drc.rpt \
    -verbose 1

puts "eco: [logic_cells $block] cells without fillers, [expr {[logic_cells $block] - $before}] more than the base layout"
write_db $::env(FLOW_OUT)
