# ============================================================================
# clock_tree.tcl
# Clock trees, early macro branch and repair
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_corners.tcl]
source [file join [file dirname [info script]] read_modes.tcl]
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $base_dont_use
set_dont_touch [get_cells $port_buffers_kept]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform prices clock wires at 51 ohm/um. The trees are routed on M5
# and above, which have about 19.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] netlist_trace.tcl]
source [file join [file dirname [info script]] macro_branch.tcl]

# ============================================================================
# Clock gates
# ============================================================================

# Synthesis maps every gate to the regular flavour. The gates are part of
# the trees, so they take the flavour of the clock buffers, which keeps the
# insertion delay of the deeper gated branches within its target.
set gate_flavour [lindex [split [lindex $clock_buffers 0] _] end]
set swapped_gates 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(ICGx[0-9]+_ASAP7_75t)_([A-Z]+)$} $master -> base flavour] || $flavour eq $gate_flavour} continue
    $inst swapMaster [[ord::get_db] findMaster ${base}_$gate_flavour]
    incr swapped_gates
}
puts "clock gates: $swapped_gates moved to the $gate_flavour flavour"

# A gate whose registers need a tree of their own (more than a leaf drives)
# takes the strongest gate. The lanes' gates drive 2,302 registers each, and
# from ICGx1 their trees set the insertion delay of the whole clock.
set large_gates 0
foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set sinks [expr {[llength [[[$inst findITerm GCLK] getNet] getITerms]] - 1}]
    if {$sinks > $clock_leaf_sinks} {
        $inst swapMaster [[ord::get_db] findMaster $clock_gate_large]
        incr large_gates
    }
}
puts "clock gates: $large_gates with more than $clock_leaf_sinks registers take $clock_gate_large"

# ============================================================================
# Macros off the tree
# ============================================================================

# The tree builder would balance the macros' clock pins with the registers.
# They are taken off the clock nets here and hung from an early branch once
# the register trees stand. A macro behind a clock gate keeps that gate in
# the netlist's sense: its branch gets a copy of the gate, with the same
# enables, at the branch's root. The merger's tables share the merger's gate,
# and every other gated macro has a gate of its own, which the copy replaces.
set macro_pins {}
set macro_gates {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
        if {![get_property $pin is_clock]} continue
        set clock [get_full_name [lindex [get_property $pin clocks] 0]]
        set iterm [$block findITerm [get_full_name $pin]]
        set driver [net_driver [$iterm getNet]]
        if {![is_port $driver] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
            dict set macro_gates $inst [$driver getInst]
        } elseif {![is_port $driver]} {
            error "[$inst getName] is clocked by [[$driver getInst] getName], neither a port nor a clock gate"
        }
        dict lappend macro_pins $inst [list $iterm $clock]
        $iterm disconnect
    }
}

# ============================================================================
# Register trees
# ============================================================================

# The spare flops are dont_touch against repair, which the tree builder
# refuses, so they are freed while it runs. Their clocks are tied, so the
# tree never reaches them.
set spare_flops {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${spare_prefix}*" [$inst getName]] && [string match SDF* [[$inst getMaster] getName]]} {
        $inst setDoNotTouch 0
        lappend spare_flops $inst
    }
}

clock_tree_synthesis \
    -root_buf  $clock_root_buffer \
    -buf_list  $clock_buffers \
    -max_skew  $clock_max_skew \
    -max_slew  $clock_max_slew

foreach inst $spare_flops {
    $inst setDoNotTouch 1
}

# The constraints are read again with the tree built, which propagates the
# clocks in both modes and counts the port delays from the registers' mean
# arrival.
set ::clock_tree_built 1
read_modes
estimate_parasitics -placement

# ============================================================================
# Early macro branch
# ============================================================================

# Each macro gets its first cell and a buffer beside its clock pin, and the
# trials of macro_branch.tcl choose the tap, the sizes and the places.
set buffer_master [[ord::get_db] findMaster [lindex $macro_branch_buffers end]]
set branches {}
dict for {inst pins} $macro_pins {
    set name [string map {. _} [$inst getName]]
    if {[dict exists $macro_gates $inst]} {
        set gate [dict get $macro_gates $inst]
        set tap_masters $macro_tap_gates
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_masters end]] ${name}_clock_tap]
        foreach iterm [$gate getITerms] {
            set pin_name [[$iterm getMTerm] getName]
            if {[$iterm isInputSignal] && $pin_name ne "CLK" && [$iterm getNet] ne "NULL"} {
                [$tap findITerm $pin_name] connect [$iterm getNet]
            }
        }
        set tap_pin CLK

        # A gate of this macro alone has no load left, and its copy takes
        # its place.
        set gate_net [[$gate findITerm GCLK] getNet]
        if {![llength [$gate_net getITerms]] || [llength [$gate_net getITerms]] == 1} {
            odb::dbInst_destroy $gate
            odb::dbNet_destroy $gate_net
        }
    } else {
        set tap_masters $macro_tap_buffers
        set tap [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $tap_masters end]] ${name}_clock_tap]
        set tap_pin A
    }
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
    dict set branches $inst [list $tap $tap_pin $tap_masters $buffer]
}

hang_macros $block $branches $macro_pins
feed_tap_enables $block
detailed_placement
estimate_parasitics -placement

# ============================================================================
# Repair
# ============================================================================

# The branch copies of the merger's gate load its enable net far from the
# merger, and setup repair leaves some nets with slew just over the limit.
repair_design

repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Repair moves and resizes cells near the tree, which shifts the mean, so
# the branches are checked again before a last hold repair.
estimate_parasitics -placement
hang_macros $block $branches $macro_pins
feed_tap_enables $block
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
