# ============================================================================
# scan_stitch.tcl
# Scan chains by location and the scan enable tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
source $scan_chain_file
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDefUnits]

source [file join [file dirname [info script]] netlist_trace.tcl]

# ============================================================================
# Flops by clock domain
# ============================================================================

# A synchronizer's first stage is kept next to its second stage in the chain,
# so that it feeds nothing else and never ends a chain.
set domain       [clock_domains $block]
set flops        [dict keys $domain]
set follower     [synchronizer_stages $domain {core_rst_n}]
set first_stages [dict keys $follower]
puts "scan: [llength $flops] flops, [llength $first_stages] synchronizer first stages"

# ============================================================================
# Chain order
# ============================================================================

# Units are single flops or synchronizer pairs. Each domain's units are cut
# into slices west to east, one slice a chain, and each slice runs in bands
# from north to south, turning at each band's end.
set seconds [dict values $follower]
set chains {}
foreach {clock numbers} $scan_chain_clocks {
    set units {}
    foreach flop $flops {
        if {[dict get $domain $flop] ne $clock || $flop in $seconds} continue
        set unit [list $flop]
        if {[dict exists $follower $flop]} { lappend unit [dict get $follower $flop] }
        lassign [centre $flop] x y
        lappend units [list $x $y $unit]
    }
    set total [tcl::mathop::+ {*}[lmap unit $units { llength [lindex $unit 2] }]]
    set units [lsort -integer -index 0 $units]
    set per_chain [expr {double($total) / [llength $numbers]}]
    set taken 0
    set slice {}
    set slices {}
    # A slice ends before the unit that would take it further past its share
    # than it stands short, so a synchronizer pair never tips the balance.
    foreach unit $units {
        set size [llength [lindex $unit 2]]
        set share [expr {$per_chain * ([llength $slices] + 1)}]
        if {[llength $slice] && [llength $slices] < [llength $numbers] - 1 && $taken + $size - $share > $share - $taken} {
            lappend slices $slice
            set slice {}
        }
        lappend slice $unit
        incr taken $size
    }
    lappend slices $slice

    set band [expr {round($scan_band_height * $dbu)}]
    foreach number $numbers slice $slices {
        set rows {}
        foreach unit $slice {
            lassign $unit x y
            dict lappend rows [expr {-($y / $band)}] $unit
        }
        set order {}
        set turn 0
        foreach key [lsort -integer [dict keys $rows]] {
            set row [lsort -integer -index 0 [dict get $rows $key]]
            if {$turn} { set row [lreverse $row] }
            set turn [expr {!$turn}]
            foreach unit $row { lappend order {*}[lindex $unit 2] }
        }
        dict set chains $number [list $clock $order]
    }
}

# ============================================================================
# Scan data
# ============================================================================

proc output_net {block inst pin} {
    set iterm [$inst findITerm $pin]
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block "[$inst getName]_$pin"]
        $iterm connect $net
    }
    return $net
}

set tie_cells {}
dict for {number chain} $chains {
    lassign $chain clock order
    set scan_in [$block findBTerm "scan_in\[$number\]"]
    set scan_out [$block findBTerm "scan_out\[$number\]"]

    set previous [$scan_in getNet]
    foreach flop $order {
        [$flop findITerm SI] connect $previous
        set previous [output_net $block $flop QN]
    }

    # scan_out is tied low until now. The buffer nearest the tie cell is moved
    # onto the last flop.
    set net [$scan_out getNet]
    set nearest ""
    while {1} {
        set driver [net_driver $net]
        if {$driver eq "" || [is_port $driver]} {
            error "scan_out\[$number\] has no driver"
        }
        set inst [$driver getInst]
        if {![is_buffer $inst]} break
        set nearest [input_pin $inst]
        set net [$nearest getNet]
    }
    if {![string match TIE* [[$inst getMaster] getName]] || $nearest eq ""} {
        error "scan_out\[$number\] is not a buffered tie"
    }
    lappend tie_cells $inst
    $nearest disconnect
    $nearest connect $previous
    puts "scan chain $number: $clock, [llength $order] flops"
}

foreach tie [lsort -unique $tie_cells] {
    set net [[output_pin $tie] getNet]
    if {$net ne "NULL" && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
    }
}

foreach number [dict keys $chains] {
    insert_buffer -buffer_cell $port_buffer -net "scan_in\[$number\]" \
        -buffer_name scan_in_${number}_buffer -net_name scan_in_${number}_buffered
}

# ============================================================================
# Scan enable tree
# ============================================================================

# Along each chain, groups of flops share a leaf buffer at their centre. The
# leaves of a chain share a trunk buffer, and the trunks hang from one
# buffer at the port through a few branch buffers.
proc place_buffer {block master name net_in net_out x y} {
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $net_in
    [$inst findITerm Y] connect $net_out
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# Groups of SE pins along an order, each on a leaf buffer at its centre under
# one trunk, which stands at the centre of its leaves.
proc hang_enable_leaves {block name order group_size parent_net} {
    global leaf_master trunk_master
    set trunk_net [odb::dbNet_create $block scan_en_$name]
    set leaves {}
    for {set first 0} {$first < [llength $order]} {incr first $group_size} {
        set group [lrange $order $first [expr {$first + $group_size - 1}]]
        set leaf_net [odb::dbNet_create $block scan_en_${name}_$first]
        set sum_x 0
        set sum_y 0
        foreach inst $group {
            [$inst findITerm SE] connect $leaf_net
            lassign [centre $inst] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $group]}]
        set y [expr {$sum_y / [llength $group]}]
        place_buffer $block $leaf_master scan_en_leaf_${name}_$first $trunk_net $leaf_net $x $y
        lappend leaves [list $x $y]
    }
    set x [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 0 }]] / [llength $leaves]}]
    set y [expr {[tcl::mathop::+ {*}[lmap leaf $leaves { lindex $leaf 1 }]] / [llength $leaves]}]
    place_buffer $block $trunk_master scan_en_trunk_$name $parent_net $trunk_net $x $y
}

set leaf_master  [$db findMaster $scan_buffer_leaf]
set trunk_master [$db findMaster $scan_buffer_trunk]
set port_net     [[$block findBTerm scan_en] getNet]
set root_net     [odb::dbNet_create $block scan_en_root]

foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $root_net
}

dict for {number chain} $chains {
    lassign $chain clock order
    hang_enable_leaves $block $number $order $scan_enable_group $root_net
}

# The test enables of the macro gates and of the gates that synthesis
# inferred are tied low in the netlist. They join scan_en here, so that
# every register and macro is clocked in shift, and the gates of the RTL
# join them. The gates are cut into slices west to east, each under a trunk
# of its own below a root buffer of the gates at the port, and each slice
# runs in bands from north to south, turning at each band's end, with a
# leaf for every few gates along the way.
set gates_root_net [odb::dbNet_create $block scan_en_gates_root]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}
set enable_gates {}
foreach inst $gates {
    set se [$inst findITerm SE]
    set net [$se getNet]
    if {$net eq $root_net} {
        $se disconnect
        lassign [centre $inst] x y
        lappend enable_gates [list $x $y $inst]
        continue
    }
    set driver [expr {$net eq "NULL" ? "" : [net_driver $net]}]
    if {$driver eq "" || [is_port $driver] || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
        error "clock gate [$inst getName] has its test enable neither on scan_en nor tied low"
    }
    $se disconnect
    if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        odb::dbInst_destroy [$driver getInst]
        odb::dbNet_destroy $net
    }
    lassign [centre $inst] x y
    lappend enable_gates [list $x $y $inst]
}
set enable_gates [lsort -integer -index 0 $enable_gates]
set per_slice [expr {max(1, int(ceil(double([llength $enable_gates]) / $scan_gate_slices)))}]
for {set first 0} {$first < [llength $enable_gates]} {incr first $per_slice} {
    set slice [lrange $enable_gates $first [expr {$first + $per_slice - 1}]]
    set order {}
    set band_index 0
    foreach band [lsort -unique -integer -decreasing [lmap gate $slice { expr {int([lindex $gate 1] / ($scan_band_height * $dbu))} }]] {
        set row {}
        foreach gate $slice {
            if {int([lindex $gate 1] / ($scan_band_height * $dbu)) == $band} { lappend row $gate }
        }
        set row [lsort -integer -index 0 $row]
        if {$band_index % 2} { set row [lreverse $row] }
        lappend order {*}[lmap gate $row { lindex $gate 2 }]
        incr band_index
    }
    hang_enable_leaves $block gates_[expr {$first / $per_slice}] $order $scan_gate_group $gates_root_net
}
puts "scan enable: [llength $enable_gates] clock gates joined scan_en in [expr {int(ceil(double([llength $enable_gates]) / $per_slice))}] slices"

# A root net with a trunk of every chain across the die had 0.46 ns of slew
# at the trunks, so the trunks of each root are grouped west to east under
# branch buffers at their centres.
proc branch_root {block net name per_branch} {
    global trunk_master
    set loads {}
    foreach iterm [$net getITerms] {
        lassign [centre [$iterm getInst]] x y
        lappend loads [list $x $y $iterm]
    }
    set loads [lsort -integer -index 0 $loads]
    for {set first 0} {$first < [llength $loads]} {incr first $per_branch} {
        set group [lrange $loads $first [expr {$first + $per_branch - 1}]]
        set branch_net [odb::dbNet_create $block scan_en_${name}_branch_$first]
        foreach entry $group {
            set iterm [lindex $entry 2]
            $iterm disconnect
            $iterm connect $branch_net
        }
        set x [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 0 }]] / [llength $group]}]
        set y [expr {[tcl::mathop::+ {*}[lmap entry $group { lindex $entry 1 }]] / [llength $group]}]
        place_buffer $block $trunk_master scan_en_branch_${name}_$first $net $branch_net $x $y
    }
}

branch_root $block $root_net chains $scan_trunks_a_branch
branch_root $block $gates_root_net gates $scan_trunks_a_branch

set box [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
place_buffer $block $trunk_master scan_en_root_buffer $port_net $root_net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 2 * $dbu}]
place_buffer $block $trunk_master scan_en_gates_root_buffer $port_net $gates_root_net \
    [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[$box yMin] - 4 * $dbu}]

# ============================================================================
# Results
# ============================================================================

set file [open $::env(FLOW_OUT_CHAINS) w]
dict for {number chain} $chains {
    lassign $chain clock order
    puts $file "$number $clock [llength $order] [[lindex $order 0] getName] [[lindex $order end] getName]"
}
close $file

global_connect
write_db $::env(FLOW_OUT)
