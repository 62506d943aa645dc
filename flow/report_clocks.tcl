# ============================================================================
# report_clocks.tcl
# Insertion delay, skew and macro lead per clock
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set corner $::env(FLOW_CORNER)
set tag [dict get {ss SS ff FF} $corner]

read_db $::env(FLOW_IN)
foreach vt $vt_flavours {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}VT_${tag}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${vt}VT_${tag}_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${vt}VT_${tag}_nldm_211120.lib.gz
}
foreach macro $macro_masters {
    read_liberty $lib_dir/$macro.lib
}

set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
if {[info exists ::env(FLOW_SPEF)]} {
    read_spef $::env(FLOW_SPEF)
} else {
    estimate_parasitics -placement
}

# ============================================================================
# Arrivals
# ============================================================================

# A clock pin's arrival is taken midway between its early and late rising
# arrival, as sign-off takes it.
proc arrival {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2.0}
}

# Registers are the edge-triggered sinks other than macros and clock gates.
set macros {}
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros [$inst getName] }
}

set registers {}
foreach pin [all_registers -clock_pins -edge_triggered] {
    set cell [get_cells -of_objects $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks] || [get_full_name $cell] in $macros} continue
    set clock [get_full_name [lindex $clocks 0]]
    set gate 0
    foreach output [get_pins -of_objects $cell -filter "direction == output"] {
        if {[get_property $output is_clock]} { set gate 1 }
    }
    if {!$gate} { dict lappend registers $clock $pin }
}

set macro_pins {}
foreach name $macros {
    foreach pin [get_pins -of_objects [get_cells $name]] {
        if {[get_property $pin is_clock]} {
            dict lappend macro_pins [get_full_name [lindex [get_property $pin clocks] 0]] $pin
        }
    }
}

# Registers that a port's path starts or ends at. Scan ports carry no data
# in the functional mode, and the constant inputs start no path.
set data_inputs [lsearch -all -inline -not -regexp [lmap port [all_inputs -no_clocks] { get_full_name $port }] {^(scan_|test_mode)}]
set data_outputs [lsearch -all -inline -not -regexp [lmap port [all_outputs] { get_full_name $port }] {^scan_}]
set at_ports {}
foreach pin [get_fanout -flat -endpoints_only -from [get_ports $data_inputs]] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
}
foreach pin [get_fanin -flat -startpoints_only -to [get_ports $data_outputs]] {
    dict set at_ports [get_full_name [get_cells -of_objects $pin]] 1
}

# ============================================================================
# Figures
# ============================================================================

set failures {}
puts [format "corner %s" $corner]
puts [format "%-9s %9s %9s %9s %9s %10s %10s %8s" clock registers "min ps" "mean ps" "max ps" "skew ps" "port ps" "bar ps"]

dict for {clock pins} $registers {
    set times [lmap pin $pins { arrival $pin }]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    set low  [tcl::mathfunc::min {*}$times]
    set high [tcl::mathfunc::max {*}$times]

    set period [get_property [get_clocks $clock] period]
    set bar [expr {max($clock_port_share * $period, $clock_port_least)}]
    set worst 0.0
    set worst_pin ""
    foreach pin $pins time $times {
        if {![dict exists $at_ports [get_full_name [get_cells -of_objects $pin]]]} continue
        if {abs($time - $mean) > $worst} {
            set worst [expr {abs($time - $mean)}]
            set worst_pin [get_full_name $pin]
        }
    }
    puts [format "%-9s %9d %9.1f %9.1f %9.1f %10.1f %10.1f %8.1f" $clock [llength $pins] $low $mean $high [expr {$high - $low}] $worst $bar]
    if {$corner eq "ss" && $high - $low > $clock_skew_most} {
        lappend failures "$clock skew is [format %.1f [expr {$high - $low}]] ps, over $clock_skew_most ps"
    }
    if {$corner eq "ss" && $high > $clock_insertion_most} {
        lappend failures "$clock insertion delay reaches [format %.1f $high] ps, over $clock_insertion_most ps"
    }
    if {$worst > $bar} {
        lappend failures "$clock port register $worst_pin is [format %.1f $worst] ps from the mean, over $bar ps"
    }
    dict set means $clock $mean
}

# The lead window holds at SS, where setup is signed off. At FF the lead
# shrinks with every delay of the tree and is printed only.
puts ""
puts [format "%-38s %-9s %10s %10s" macro "clock" "arrival ps" "lead ps"]
dict for {clock pins} $macro_pins {
    foreach pin $pins {
        set time [arrival $pin]
        set lead [expr {[dict get $means $clock] - $time}]
        puts [format "%-38s %-9s %10.1f %10.1f" [get_full_name $pin] $clock $time $lead]
        if {$corner eq "ss" && ($lead < $macro_lead_least || $lead > $macro_lead_most)} {
            lappend failures "[get_full_name $pin] leads the $clock registers by [format %.1f $lead] ps, outside $macro_lead_least to $macro_lead_most ps"
        }
    }
}

puts ""
foreach failure $failures {
    puts "CLOCKS FAIL $failure"
}
if {[llength $failures]} {
    exit 1
}
puts "CLOCKS PASS $corner"
