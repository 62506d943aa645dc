# ============================================================================
# ci_checks.tcl
# Constraint, macro and supply gate on the placed design
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set failures {}

# ============================================================================
# Constraints that match nothing
# ============================================================================

# Each name or pattern given to a query is looked up on its own, so one dead
# name in a list of live ones is still caught.
set unmatched {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $query real_$query
    proc $query {args} [string map [list QUERY $query] {
        set patterns {}
        set options {}
        for {set at 0} {$at < [llength $args]} {incr at} {
            set word [lindex $args $at]
            if {$word in {-of_objects -filter}} {
                return [real_QUERY {*}$args]
            } elseif {[string match -* $word]} {
                lappend options $word
            } else {
                lappend patterns {*}$word
            }
        }
        foreach pattern $patterns {
            if {[string match _* $pattern]} continue
            if {![llength [real_QUERY -quiet {*}$options $pattern]]} {
                lappend ::unmatched "QUERY $pattern"
            }
        }
        real_QUERY {*}$args
    }]
}

read_sdc $::env(FLOW_SDC)
foreach miss [lsort -unique $unmatched] {
    lappend failures "constraint matches nothing: $miss"
}

# ============================================================================
# Unconstrained endpoints
# ============================================================================

# Scan inputs stay open until stitching. An endpoint that only a delay bound
# reaches has a path, which check_setup does not count.
set report $::env(FLOW_REPORTS)/ci_check_setup_[file rootname [file tail $::env(FLOW_SDC)]].rpt
check_setup -verbose -unconstrained_endpoints > $report
set file [open $report]
set listed [lmap line [split [read $file] \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
close $file
set unconstrained 0
foreach name $listed {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} { set pin [get_ports -quiet $name] }
    if {![llength $pin]} {
        lappend failures "check_setup names $name, which is no pin or port"
        continue
    }
    if {[regexp {/(SI|SE)$} $name] && [[$block findITerm $name] getNet] eq "NULL"} continue
    if {[llength [find_timing_paths -to $pin -path_delay max]]} continue
    lappend failures "unconstrained endpoint: $name"
    incr unconstrained
}
puts "ci: [llength $listed] endpoints listed by check_setup, $unconstrained unconstrained"

# An input without a delay is timed only by a bound from it.
set report $::env(FLOW_REPORTS)/ci_input_delay_[file rootname [file tail $::env(FLOW_SDC)]].rpt
check_setup -verbose -no_input_delay > $report
set file [open $report]
set listed [lmap line [split [read $file] \n] { expr {[string match "  *" $line] ? [string trim $line] : [continue]} }]
close $file
foreach name $listed {
    set port [get_ports -quiet $name]
    if {[llength $port] && [llength [find_timing_paths -from $port -path_delay max]]} continue
    lappend failures "input without delay: $name"
}

# ============================================================================
# Macros
# ============================================================================

set core [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name lies outside the core"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macro $name overlaps $other"
        }
    }
    lappend boxes $name $box
}
puts "ci: [expr {[llength $boxes] / 2}] macros"

# ============================================================================
# Supplies
# ============================================================================

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        if {[$iterm getNet] eq "NULL"} {
            incr open_supply
            if {$open_supply <= 10} { lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is open" }
        }
    }
}
# Cells off their rows until legalization, so only the grid itself is traced.
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
        lappend failures "supply $net: $message"
    }
}
puts "ci: $open_supply open supply pins"

# ============================================================================
# Verdict
# ============================================================================

foreach failure $failures {
    puts "CI FAIL $failure"
}
if {[llength $failures]} {
    error "[llength $failures] CI checks failed"
}
puts "CI PASS"
