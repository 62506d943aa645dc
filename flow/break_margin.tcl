# ============================================================================
# break_margin.tcl
# Run-break reserve and merger loop slack at SS
# ============================================================================

# A run may raise the reserve through RUN_BREAK_SLACK_LEAST to see the check
# fail on a scratch layout. A value under the setting is refused, so the
# environment cannot weaken the check.
if {[info exists ::env(RUN_BREAK_SLACK_LEAST)]} {
    set reserve $::env(RUN_BREAK_SLACK_LEAST)
    if {![string is double -strict $reserve] || $reserve < $run_break_slack_least} {
        error "run-break margin: RUN_BREAK_SLACK_LEAST=$reserve is not a reserve of at least $run_break_slack_least ps"
    }
    set run_break_slack_least $reserve
    puts [format "run_break_reserve          %7.1f ps from the environment" $run_break_slack_least]
}

# The late change adds to the run break, so the base keeps a setup margin at
# SS on the ring-state read into the break decision and from the decision
# into label allocation. Paths that end at a clock gate's enable are also
# judged on their own, because a gate checks its enable ahead of the flops
# behind it.
set gate_enables [get_pins -quiet */ENA]
set break_paths [list \
    ring_state_read [get_pins -quiet u_run_former.u_ring_state.u_macro/rdata_out*] \
    break_decision  [get_pins -quiet -of_objects [get_cells -quiet u_run_former.decide_match*] -filter "direction == output"]]
set missed {}
foreach {path starts} $break_paths {
    if {![llength $starts]} {
        error "run-break margin: no start pin found for $path"
    }
    set found [find_timing_paths -from $starts -path_delay max]
    if {![llength $found]} {
        error "run-break margin: no timed path from $path"
    }
    set slack [get_property [lindex $found 0] slack]
    set end [get_full_name [get_property [lindex $found 0] endpoint]]
    puts [format "run_break_%-16s %7.1f ps to %s" $path $slack $end]
    report_checks -from $starts -path_delay max -format full_clock_expanded > $reports/${name}_${path}.rpt
    if {$slack < $run_break_slack_least} {
        lappend missed "$path has $slack ps"
    }

    set gated [expr {[llength $gate_enables] ? [find_timing_paths -from $starts -to $gate_enables -path_delay max] : {}}]
    if {![llength $gated]} {
        puts [format "run_break_%-16s no path to a clock gate enable" ${path}_gates]
        continue
    }
    set slack [get_property [lindex $gated 0] slack]
    set end [get_full_name [get_property [lindex $gated 0] endpoint]]
    puts [format "run_break_%-16s %7.1f ps to %s" ${path}_gates $slack $end]
    report_checks -from $starts -to $gate_enables -path_delay max -format full_clock_expanded > $reports/${name}_${path}_gates.rpt
    if {$slack < $run_break_slack_least} {
        lappend missed "${path} to gate enables has $slack ps"
    }
}

# The merger's find loop must close in the cycle after the equivalence-table
# read. Its slack is part of setup, and is printed here to follow it.
set loop_starts [get_pins -quiet u_merger.u_equiv_table.u_macro/rd_out*]
if {![llength $loop_starts]} {
    error "merger loop: no read pin of the equivalence table found"
}
set found [find_timing_paths -from $loop_starts -path_delay max]
if {![llength $found]} {
    error "merger loop: no timed path from the equivalence table"
}
puts [format "merger_loop                %7.1f ps to %s" [get_property [lindex $found 0] slack] \
    [get_full_name [get_property [lindex $found 0] endpoint]]]
report_checks -from $loop_starts -path_delay max -format full_clock_expanded > $reports/${name}_merger_loop.rpt

if {[llength $missed]} {
    error "run-break margin under $run_break_slack_least ps: [join $missed {, }]"
}
puts "RUN BREAK PASS"
