# ============================================================================
# clock_tree.tcl
# Clock trees, early macro branch and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_corners.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um. The trees are routed on M5
# and above, which have about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] netlist_trace.tcl]

# ============================================================================
# Macros off the tree
# ============================================================================

# The tree builder would balance the macros' clock pins with the registers.
# They are taken off the clock nets here and hung from an early branch once
# the register trees stand.
set macro_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        set iterm [$block findITerm [get_full_name $pin]]
        dict lappend macro_pins $inst [list $iterm $clock]
        $iterm disconnect
    }
}

# ============================================================================
# Register trees
# ============================================================================

clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -max_skew  $clock_max_skew

set_propagated_clock [all_clocks]
set ::clock_tree_built 1
estimate_parasitics -placement

# ============================================================================
# Early macro branch
# ============================================================================

# The ungated nets of a clock's tree with the place and the late arrival
# of their drivers. Macro branches are left out.
proc tree_nets {block clock} {
    set found {}
    set port [$block findBTerm [get_full_name [get_property [get_clocks $clock] sources]]]
    set todo [list [$port getNet]]
    while {[llength $todo]} {
        set net [lindex $todo 0]
        set todo [lrange $todo 1 end]
        set driver [net_driver $net]
        if {![is_port $driver]} {
            lassign [[$driver getInst] getLocation] x y
            dict set found $net [list $x $y [late_arrival [iterm_name $driver]]]
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {$iterm eq $driver || ![is_buffer $inst] || [regexp {_clock_(tap|branch)$} [$inst getName]]} continue
            lappend todo [[output_pin $inst] getNet]
        }
    }
    return $found
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc late_arrival {name} {
    get_property [get_pins $name] arrival_max_rise
}

# Rising arrival at a pin at SS, midway between early and late, in ps.
proc pin_arrival {name} {
    with_output_to_variable text [list report_arrival -scene ss -digits 3 [get_pins $name]]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at $name"
    }
    expr {($early + $late) / 2.0}
}

# The registers' mean arrival at SS, midway between early and late. The
# late arrivals of all registers are cheap to read, the midpoints are
# not, so the late mean is scaled by the ratio of the two over a sample.
proc register_mean {block clock} {
    global mean_sample
    set macros {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
    }
    set pins {}
    foreach pin [all_registers -clock_pins -edge_triggered -clock $clock] {
        if {[get_full_name [get_cells -of_objects $pin]] ni $macros} { lappend pins $pin }
    }
    set late 0.0
    foreach pin $pins {
        set late [expr {$late + [get_property $pin arrival_max_rise]}]
    }
    set step [expr {max(1, [llength $pins] / $mean_sample)}]
    set sample_late 0.0
    set sample_middle 0.0
    for {set index 0} {$index < [llength $pins]} {incr index $step} {
        set pin [lindex $pins $index]
        set sample_late [expr {$sample_late + [get_property $pin arrival_max_rise]}]
        set sample_middle [expr {$sample_middle + [pin_arrival [get_full_name $pin]]}]
    }
    expr {$late / [llength $pins] * $sample_middle / $sample_late}
}

proc macro_lead {pins mean} {
    set latest 0.0
    foreach entry $pins {
        set latest [expr {max($latest, [pin_arrival [iterm_name [lindex $entry 0]]])}]
    }
    expr {$mean - $latest}
}

# Each branch has two buffers. The first stands beside the driver of the
# tree net that it taps, so that net takes one input pin more and no long
# wire. The second stands beside the macro's clock pin and gives it a sharp
# edge. The branch is tried on the tree nets whose arrival and distance
# promise the lead, with each size of both buffers, and stays where the
# lead comes nearest the middle of the window. A try is also priced by
# how much later the next level under the tap becomes. The estimate only
# ranks the nets.
proc hang_branch {branch pins nets mean} {
    global branch_delay branch_wire_delay branch_reach branch_trials macro_tap_buffers macro_branch_buffers
    global macro_lead_least macro_lead_most branch_load_weight dbu
    lassign $branch tap buffer
    set middle [expr {($macro_lead_least + $macro_lead_most) / 2.0}]
    set target [expr {$mean - $middle}]
    lassign [$buffer getLocation] x y
    set ranked {}
    dict for {net place} $nets {
        lassign $place tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $branch_reach} continue
        set estimate [expr {$arrival + $branch_delay + $branch_wire_delay * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $tap_x $tap_y]
    }
    if {![llength $ranked]} {
        error "no tree net within $branch_reach um of [$buffer getName]"
    }

    set input [input_pin $tap]
    set best {}
    set best_cost 1e9
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$branch_trials - 1}]] {
        lassign $entry estimate net tap_x tap_y
        if {[$input getNet] ne "NULL"} { $input disconnect }
        set reference ""
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {![$iterm isInputSignal] || [string match *_clock_tap [$inst getName]]} continue
            set reference [iterm_name [expr {[is_buffer $inst] ? [output_pin $inst] : $iterm}]]
            break
        }
        set base [expr {$reference eq "" ? 0.0 : [late_arrival $reference]}]
        $input connect $net
        $tap setLocation $tap_x $tap_y
        foreach tap_master $macro_tap_buffers {
            $tap swapMaster [[ord::get_db] findMaster $tap_master]
            foreach master $macro_branch_buffers {
                $buffer swapMaster [[ord::get_db] findMaster $master]
                set later [expr {$reference eq "" ? 0.0 : max(0.0, [late_arrival $reference] - $base)}]
                set cost [expr {abs([macro_lead $pins $mean] - $middle) + $branch_load_weight * $later}]
                if {$cost < $best_cost} {
                    set best [list $net $tap_master $master $tap_x $tap_y]
                    set best_cost $cost
                }
            }
        }
    }
    lassign $best net tap_master master tap_x tap_y
    $input disconnect
    $input connect $net
    $tap setLocation $tap_x $tap_y
    $tap swapMaster [[ord::get_db] findMaster $tap_master]
    $buffer swapMaster [[ord::get_db] findMaster $master]
}

set tap_master    [[ord::get_db] findMaster [lindex $macro_tap_buffers end]]
set buffer_master [[ord::get_db] findMaster [lindex $macro_branch_buffers end]]
set branches {}
dict for {inst pins} $macro_pins {
    set name [string map {. _} [$inst getName]]
    set tap [odb::dbInst_create $block $tap_master ${name}_clock_tap]
    set buffer [odb::dbInst_create $block $buffer_master ${name}_clock_branch]
    set trunk [odb::dbNet_create $block ${name}_clock_trunk]
    set net [odb::dbNet_create $block ${name}_clock]
    $trunk setSigType CLOCK
    $net setSigType CLOCK
    [output_pin $tap] connect $trunk
    [input_pin $buffer] connect $trunk
    [output_pin $buffer] connect $net
    foreach entry $pins { [lindex $entry 0] connect $net }

    set box [[lindex $pins 0 0] getBBox]
    set macro_box [$inst getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$macro_box xMin]), [$macro_box xMax])}]
    set y [expr {[$macro_box yMax] + round($macro_halo * $dbu)}]
    foreach cell [list $tap $buffer] {
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
    dict set branches $inst [list $tap $buffer]
}

# Branches are hung, or hung again, where a lead lies more than the margin
# inside the window's edges.
proc hang_macros {block branches macro_pins} {
    global macro_lead_least macro_lead_most macro_lead_margin
    set middle [expr {($macro_lead_least + $macro_lead_most) / 2.0}]
    set half [expr {($macro_lead_most - $macro_lead_least) / 2.0 - $macro_lead_margin}]
    set means {}
    set nets {}
    dict for {inst branch} $branches {
        set pins [dict get $macro_pins $inst]
        set clock [lindex $pins 0 1]
        if {![dict exists $means $clock]} {
            dict set means $clock [register_mean $block $clock]
            dict set nets $clock [tree_nets $block $clock]
        }
        set mean [dict get $means $clock]
        set tap [lindex $branch 0]
        if {[[input_pin $tap] getNet] ne "NULL" && abs([macro_lead $pins $mean] - $middle) <= $half} continue
        hang_branch $branch $pins [dict get $nets $clock] $mean
        puts [format "%-36s on %-26s %-20s lead %5.1f ps" [$inst getName] \
            [[[input_pin $tap] getNet] getName] [[[lindex $branch 1] getMaster] getName] [macro_lead $pins $mean]]
    }
    detailed_placement
}

hang_macros $block $branches $macro_pins

# ============================================================================
# Port budgets on the built tree
# ============================================================================

# The SDC is read again so that the port delays count from the registers'
# mean arrival, which exists only now.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair moves and resizes cells near the tree, which shifts the mean, so
# the branches are checked again before a last hold repair.
estimate_parasitics -placement
hang_macros $block $branches $macro_pins
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_clock_latency
puts [format "after the tree: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]]]
report_design_area

write_db $::env(FLOW_OUT)
