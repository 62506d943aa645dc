# ============================================================================
# macro_branch.tcl
# Trials that hang macro clock pins on the tree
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

# Each branch has two cells. The first, a buffer or the copy of the macro's
# clock gate, stands beside the driver of the tree net that it taps, so
# that net takes one input pin more and no long wire, or part of the way to
# the macro where the wire is long. The second, a buffer, stands beside the
# macro's clock pin and gives it a sharp edge. The branch is tried on the
# tree nets whose arrival and distance promise the lead, with each size of
# its cells and each place of the first, and stays where the lead comes
# nearest the middle of the window. A try is also priced by
# how much later the next level under the tap becomes. The estimate only
# ranks the nets.
proc hang_branch {branch pins nets mean} {
    global branch_delay branch_gate_delay branch_wire_delay branch_reach branch_trials macro_branch_buffers
    global macro_lead_least macro_lead_most branch_load_weight branch_tap_shares dbu
    lassign $branch tap tap_pin tap_masters buffer
    set middle [expr {($macro_lead_least + $macro_lead_most) / 2.0}]
    set target [expr {$mean - $middle}]
    lassign [$buffer getLocation] x y
    set first_delay [expr {[string match ICG* [[$tap getMaster] getName]] ? $branch_gate_delay : $branch_delay}]
    set ranked {}
    dict for {net place} $nets {
        lassign $place tap_x tap_y arrival
        set distance [expr {(abs($tap_x - $x) + abs($tap_y - $y)) / double($dbu)}]
        if {$distance > $branch_reach} continue
        set estimate [expr {$arrival + $first_delay + $branch_wire_delay * $distance}]
        lappend ranked [list [expr {abs($estimate - $target)}] $net $tap_x $tap_y]
    }
    if {![llength $ranked]} {
        error "no tree net within $branch_reach um of [$buffer getName]"
    }

    set input [$tap findITerm $tap_pin]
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
        foreach share $branch_tap_shares {
            set at_x [expr {round($tap_x + $share * ($x - $tap_x))}]
            set at_y [expr {round($tap_y + $share * ($y - $tap_y))}]
            $tap setLocation $at_x $at_y
            foreach tap_master $tap_masters {
                $tap swapMaster [[ord::get_db] findMaster $tap_master]
                foreach master $macro_branch_buffers {
                    $buffer swapMaster [[ord::get_db] findMaster $master]
                    set later [expr {$reference eq "" ? 0.0 : max(0.0, [late_arrival $reference] - $base)}]
                    set cost [expr {abs([macro_lead $pins $mean] - $middle) + $branch_load_weight * $later}]
                    if {$cost < $best_cost} {
                        set best [list $net $tap_master $master $at_x $at_y]
                        set best_cost $cost
                    }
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
        lassign $branch tap tap_pin tap_masters buffer
        set tap_net [[$tap findITerm $tap_pin] getNet]
        if {$tap_net ne "NULL" && abs([macro_lead $pins $mean] - $middle) <= $half} continue
        hang_branch $branch $pins [dict get $nets $clock] $mean
        puts [format "%-36s on %-26s %-20s %-20s lead %5.1f ps" [$inst getName] \
            [[[$tap findITerm $tap_pin] getNet] getName] [[$tap getMaster] getName] \
            [[$buffer getMaster] getName] [macro_lead $pins $mean]]
    }
    detailed_placement
}

# The branches that the clock tree stage built, found by their names:
# {macro {tap tap_pin tap_masters buffer}} and {macro {{pin clock} ...}}.
proc standing_branches {block} {
    global macro_tap_buffers macro_tap_gates
    set branches {}
    set macro_pins {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [string map {. _} [$inst getName]]
        set tap [$block findInst ${name}_clock_tap]
        set buffer [$block findInst ${name}_clock_branch]
        if {$tap eq "NULL" || $buffer eq "NULL"} {
            error "[$inst getName] has no clock branch"
        }
        if {[string match ICG* [[$tap getMaster] getName]]} {
            dict set branches $inst [list $tap CLK $macro_tap_gates $buffer]
        } else {
            dict set branches $inst [list $tap A $macro_tap_buffers $buffer]
        }
        foreach iterm [[$block findNet ${name}_clock] getITerms] {
            if {[$iterm getInst] ne $inst} continue
            set clock [get_full_name [lindex [get_property [get_pins [iterm_name $iterm]] clocks] 0]]
            dict lappend macro_pins $inst [list $iterm $clock]
        }
    }
    list $branches $macro_pins
}

# The test enable of each gate that heads a macro branch, on a leaf of its
# own beside it. The copies stand far from the leaves of the gates that they
# replace, and a shared leaf left 0.41 ns of slew on its pins. The leaves
# hang from one trunk for each half of the die, west and east, on the root
# net of the gates' scan enable. Called after each hanging, it places the
# leaves and trunks again where they stand.
proc feed_tap_enables {block} {
    global scan_buffer_leaf scan_buffer_trunk
    set db [ord::get_db]
    set root [$block findNet scan_en_gates_root]
    if {$root eq "NULL"} {
        error "no scan enable root of the clock gates"
    }
    set die_middle [expr {([[$block getDieArea] xMin] + [[$block getDieArea] xMax]) / 2}]
    set halves {west {} east {}}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![string match *_clock_tap $name] || ![string match ICG* [[$inst getMaster] getName]]} continue
        set leaf [$block findInst scan_en_tap_$name]
        if {$leaf eq "NULL"} {
            set leaf_net [odb::dbNet_create $block scan_en_tap_${name}_net]
            set leaf [odb::dbInst_create $block [$db findMaster $scan_buffer_leaf] scan_en_tap_$name]
            [$leaf findITerm Y] connect $leaf_net
            set se [$inst findITerm SE]
            $se disconnect
            $se connect $leaf_net
        }
        lassign [$inst getLocation] x y
        $leaf setLocation $x $y
        $leaf setPlacementStatus PLACED
        set half [expr {$x < $die_middle ? "west" : "east"}]
        dict lappend halves $half $leaf
    }
    # Repair between two calls can leave a trunk hanging from a tap of the
    # other half. A tap that then changes halves would close a loop through
    # the two buffers, so such a trunk goes back onto the root first.
    foreach half {west east} {
        set trunk [$block findInst scan_en_taps_$half]
        if {$trunk eq "NULL"} continue
        set input [$trunk findITerm A]
        set source [$input getNet]
        while {$source ne "NULL"} {
            set driver [lindex [lmap iterm [$source getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }] 0]
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            if {[string match scan_en_tap_* [$driver getName]]} {
                $input disconnect
                $input connect $root
                puts "scan enable trunk $half moved from [$driver getName] back to the root"
                break
            }
            set source [[$driver findITerm A] getNet]
        }
    }

    dict for {half leaves} $halves {
        if {![llength $leaves]} continue
        set trunk [$block findInst scan_en_taps_$half]
        if {$trunk eq "NULL"} {
            set trunk_net [odb::dbNet_create $block scan_en_taps_${half}_net]
            set trunk [odb::dbInst_create $block [$db findMaster $scan_buffer_trunk] scan_en_taps_$half]
            [$trunk findITerm A] connect $root
            [$trunk findITerm Y] connect $trunk_net
        }
        set trunk_net [[$trunk findITerm Y] getNet]
        set sum_x 0
        set sum_y 0
        foreach leaf $leaves {
            set input [$leaf findITerm A]
            if {[$input getNet] ne $trunk_net} {
                if {[$input getNet] ne "NULL"} { $input disconnect }
                $input connect $trunk_net
            }
            lassign [$leaf getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        $trunk setLocation [expr {$sum_x / [llength $leaves]}] [expr {$sum_y / [llength $leaves]}]
        $trunk setPlacementStatus PLACED
    }
}
