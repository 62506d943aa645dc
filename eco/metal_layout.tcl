# ============================================================================
# metal_layout.tcl
# Metal-only late revision on the base's spares
# ============================================================================

set flow_dir [file join [file dirname [info script]] .. flow]
source $flow_dir/settings.tcl
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source $flow_dir/read_corners.tcl
source $flow_dir/read_modes.tcl
set ::clock_tree_built 1
read_modes
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

set block [ord::get_db_block]

# The spares are dont_touch against the base's repair, which also bars new
# connections, so they are freed while the revision is made.
set cells {}
set spares {}
foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    if {[string match "${spare_prefix}*" [$inst getName]]} {
        $inst setDoNotTouch 0
        lappend spares $inst
    }
}

foreach {layers share} $route_layer_adjustments {
    set_global_routing_layer_adjustment $layers $share
}
global_route -start_incremental

# ============================================================================
# Connection changes
# ============================================================================

# Every change comes from the spare mapping. A net whose pins change loses
# its wires and is routed again.
set file [open $::env(FLOW_CHANGES)]
set lines [split [string trim [read $file]] \n]
close $file

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "metal layout: no instance $name" }
    return $inst
}
proc find_iterm {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { error "metal layout: [$inst getName] has no pin $pin" }
    return $iterm
}

set counts {net 0 connect 0 disconnect 0 touched 0}
set touched {}
foreach line $lines {
    if {![regexp {^(\S+) (\S+)(?: (\S+) (\S+))?$} $line -> kind first second third] &&
        ![regexp {^(\S+) (\S+) (\S+)$} $line -> kind first second]} {
        error "metal layout: unreadable change '$line'"
    }
    switch -- $kind {
        net {
            if {[$block findNet $first] eq "NULL"} { odb::dbNet_create $block $first }
        }
        connect {
            set iterm [find_iterm [find_inst $first] $second]
            set net [$block findNet $third]
            if {$net eq "NULL"} { error "metal layout: no net $third for $first/$second" }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect $net
        }
        disconnect {
            [find_iterm [find_inst $first] $second] disconnect
        }
        touched {
            set net [$block findNet $first]
            if {$net ne "NULL"} { lappend touched $net }
        }
        default {
            error "metal layout: unknown change '$line'"
        }
    }
    dict incr counts $kind
}
foreach net $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts "metal changes: [dict get $counts net] new nets, [dict get $counts connect] connections, [dict get $counts disconnect] pins cut, [llength $touched] nets to route"
global_route -end_incremental

# The free spare nearest a point. Delay cells come first: a buffer is taken
# only where it lies much nearer.
proc nearest {insts x y} {
    set best ""
    set least 1e18
    foreach inst $insts {
        lassign [$inst getLocation] ix iy
        set distance [expr {abs($ix - $x) + abs($iy - $y)}]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set distance [expr {$distance + 10000}]
        }
        if {$distance < $least} {
            set least $distance
            set best $inst
        }
    }
    return $best
}

# ============================================================================
# Slew on spares
# ============================================================================

# A spare of weak drive on a long new net breaks the slew limit. Loads more
# than spare_slew_near from the driver move behind the free spare buffer
# nearest the midpoint between the driver and them.
set spare_slew_near  15.0
set spare_slew_reach 40.0
set touched_names {}
foreach net $touched { dict set touched_names [$net getName] 1 }

proc electrical_nets {} {
    sta::redirect_string_begin
    report_check_types -max_slew -max_capacitance -violators
    set text [sta::redirect_string_end]
    set nets {}
    foreach line [split $text \n] {
        if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+\s+\(VIOLATED\)} $line -> pin_name]} continue
        if {![regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} {
            error "metal layout: electrical miss at port $pin_name"
        }
        set net [[find_iterm [find_inst $inst_name] $pin] getNet]
        if {$net ne "NULL" && $net ni $nets} { lappend nets $net }
    }
    return $nets
}

proc free_buffers {} {
    set found {}
    foreach inst [$::block getInsts] {
        if {![string match "${::spare_prefix}*" [$inst getName]] || ![string match BUF* [[$inst getMaster] getName]]} continue
        if {[[$inst findITerm Y] getNet] eq "NULL"} { lappend found $inst }
    }
    return $found
}

set slew_spares 0
set dbu [$block getDefUnits]
for {set round 1} {$round <= 3} {incr round} {
    estimate_parasitics -global_routing
    set nets [electrical_nets]
    puts "metal slew round $round: [llength $nets] nets over a slew or capacitance limit"
    if {![llength $nets]} break
    global_route -start_incremental
    set free [free_buffers]
    foreach net $nets {
        set driver ""
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver $iterm } else { lappend loads $iterm }
        }
        if {$driver eq ""} {
            error "metal layout: [$net getName] misses a limit and has no cell driver"
        }
        # A base net that the revision left alone is the base's, which the
        # routed sign-off judges, since global routes overstate some slews.
        set driver_name [[$driver getInst] getName]
        if {![string match "${spare_prefix}*" $driver_name] && ![dict exists $touched_names [$net getName]]} {
            puts "metal slew: base net [$net getName] left as the base has it"
            continue
        }
        lassign [[$driver getInst] getLocation] x y

        # A port's net keeps the port: a spare buffer halfway to the pin
        # drives it, and the driver and its other loads move onto a new net.
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            set pin_box [[lindex $bterms 0] getBBox]
            set middle_x [expr {($x + ([$pin_box xMin] + [$pin_box xMax]) / 2) / 2}]
            set middle_y [expr {($y + ([$pin_box yMin] + [$pin_box yMax]) / 2) / 2}]
            set buffer [nearest $free $middle_x $middle_y]
            if {$buffer eq ""} { error "metal layout: no free spare buffer for [$net getName]" }
            set free [lsearch -all -inline -not -exact $free $buffer]
            set inner [odb::dbNet_create $block "[$buffer getName]_slew"]
            foreach iterm [concat [list $driver] $loads] {
                $iterm disconnect
                $iterm connect $inner
            }
            set input [$buffer findITerm A]
            $input disconnect
            $input connect $inner
            [$buffer findITerm Y] connect $net
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
            incr slew_spares
            puts [format "metal slew: %s, port driven by %s (%s)" [$net getName] [$buffer getName] [[$buffer getMaster] getName]]
            continue
        }
        set far {}
        set sum_x 0
        set sum_y 0
        foreach iterm $loads {
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {abs($load_x - $x) + abs($load_y - $y) > $spare_slew_near * $dbu} {
                lappend far $iterm
                incr sum_x $load_x
                incr sum_y $load_y
            }
        }
        if {![llength $far]} {
            set far $loads
            foreach iterm $loads {
                lassign [[$iterm getInst] getLocation] load_x load_y
                incr sum_x $load_x
                incr sum_y $load_y
            }
        }
        set middle_x [expr {($x + $sum_x / [llength $far]) / 2}]
        set middle_y [expr {($y + $sum_y / [llength $far]) / 2}]
        set buffer [nearest $free $middle_x $middle_y]
        if {$buffer eq ""} { error "metal layout: no free spare buffer for [$net getName]" }
        lassign [$buffer getLocation] buffer_x buffer_y
        set reach [expr {(abs($buffer_x - $middle_x) + abs($buffer_y - $middle_y)) / double($dbu)}]
        if {$reach > $spare_slew_reach} {
            error [format "metal layout: the nearest free spare buffer for %s is %.1f um away, over %.0f um" [$net getName] $reach $spare_slew_reach]
        }
        set free [lsearch -all -inline -not -exact $free $buffer]
        set input [$buffer findITerm A]
        $input disconnect
        $input connect $net
        set buffered [odb::dbNet_create $block "[$buffer getName]_slew"]
        [$buffer findITerm Y] connect $buffered
        foreach iterm $far {
            $iterm disconnect
            $iterm connect $buffered
        }
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        incr slew_spares
        puts [format "metal slew: %s, %d of %d loads behind %s (%s)" [$net getName] [llength $far] [llength $loads] \
            [$buffer getName] [[$buffer getMaster] getName]]
    }
    global_route -end_incremental
}
puts "metal slew: $slew_spares spares taken"

# ============================================================================
# Hold on spares
# ============================================================================

# Hold misses at either corner and in either mode are mended with free spare
# delay cells and buffers only, each put ahead of the failing pin from the
# nearest cluster. A spare is free while its output is open.
proc free_delays {} {
    set found {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {![string match "${::spare_prefix}*" $name]} continue
        set master [[$inst getMaster] getName]
        if {![string match HB* $master] && ![string match BUF* $master]} continue
        if {[[$inst findITerm Y] getNet] ne "NULL"} continue
        lappend found $inst
    }
    return $found
}


# The margin that the repair aims at in both modes and corners, and the
# farthest spare that it takes for one pin
set spare_hold_margin 3.0
set spare_hold_reach  30.0
set hold_spares 0
for {set round 1} {$round <= 4} {incr round} {
    estimate_parasitics -global_routing
    set misses {}
    foreach mode {func shift} {
        set_mode $mode
        foreach path [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 -slack_max $spare_hold_margin] {
            set pin [get_property $path endpoint]
            dict set misses [get_full_name $pin] [get_property $path slack]
        }
    }
    set_mode func
    puts "metal hold round $round: [dict size $misses] endpoints under $spare_hold_margin ps"
    if {![dict size $misses]} break

    global_route -start_incremental
    set free [free_delays]
    set changed {}
    dict for {name slack} $misses {
        if {![regexp {^(.*)/([^/]+)$} $name -> inst_name pin_name]} {
            error "metal layout: hold endpoint $name is no cell pin"
        }
        set inst [find_inst $inst_name]
        set iterm [find_iterm $inst $pin_name]
        lassign [$inst getLocation] x y
        set spare [nearest $free $x $y]
        if {$spare eq ""} { error "metal layout: no free spare delay cell for $name" }
        lassign [$spare getLocation] spare_x spare_y
        set reach [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / double([$block getDefUnits])}]
        if {$reach > $spare_hold_reach} {
            error [format "metal layout: the nearest free delay spare for %s is %.1f um away, over %.0f um" $name $reach $spare_hold_reach]
        }
        set free [lsearch -all -inline -not -exact $free $spare]
        set net [$iterm getNet]
        $iterm disconnect
        set input [$spare findITerm A]
        $input disconnect
        $input connect $net
        set delayed [odb::dbNet_create $block "[$spare getName]_hold"]
        [$spare findITerm Y] connect $delayed
        $iterm connect $delayed
        lappend changed $net
        incr hold_spares
        puts [format "metal hold: %s at %.1f ps behind %s (%s)" $name $slack [$spare getName] [[$spare getMaster] getName]]
    }
    foreach net [lsort -unique $changed] {
        if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    }
    global_route -end_incremental
}
puts "metal hold: $hold_spares spares taken"

estimate_parasitics -global_routing
foreach mode {func shift} {
    set_mode $mode
    puts [format "metal global routes %s: setup WNS %.1f ps, hold WNS %.1f ps" $mode \
        [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
}
set_mode func
report_check_types -max_slew -max_capacitance -violators > $::env(FLOW_REPORTS)/metal_electrical.rpt

# ============================================================================
# Routing
# ============================================================================

detailed_route \
    -bottom_routing_layer $route_bottom_layer \
    -top_routing_layer    $route_top_layer \
    -droute_end_iter      $route_iterations \
    -or_seed              $route_seed \
    -output_drc           $::env(FLOW_REPORTS)/metal_route_drc.rpt \
    -verbose 1

# ============================================================================
# Cells against the base
# ============================================================================

set added 0
set moved 0
set resized 0
set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells $name]} {
        incr added
        puts "metal: added $name"
        continue
    }
    dict set kept $name 1
    lassign [dict get $cells $name] master location orient
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
        incr moved
        puts "metal: moved $name"
    }
    if {[[$inst getMaster] getName] ne $master} {
        incr resized
        puts "metal: resized $name"
    }
}
set removed [expr {[dict size $cells] - [dict size $kept]}]
puts "metal cells: added $added, removed $removed, moved $moved, resized $resized"
if {$added || $removed || $moved || $resized} {
    error "metal layout: the revision changed cells"
}

foreach inst $spares {
    $inst setDoNotTouch 1
}
write_db $::env(FLOW_OUT)
