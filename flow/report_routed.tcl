# ============================================================================
# report_routed.tcl
# Routed timing of pcs_top in one mode at one corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

set mode   $::env(FLOW_MODE)
set corner $::env(FLOW_CORNER)
set tag    [dict get {ss SS ff FF} $corner]
set name   routed_${mode}_${corner}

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

# Parasitics are read ahead of the SDC, because its port delays count from
# the register nearest the mean clock arrival, which must be found from the
# extracted clock arrivals as sign-off finds it. They are read again after
# the SDC so that its output loads are timed with them.
read_spef $::env(FLOW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

set reports $::env(FLOW_REPORTS)
report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded > $reports/${name}_setup.rpt
report_checks -path_delay min -group_path_count $report_path_count -format full_clock_expanded > $reports/${name}_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${name}_electrical.rpt

# ============================================================================
# Summary
# ============================================================================

set block [ord::get_db_block]
set cells 0
set fillers 0
set slvt 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} continue
    if {[string match FILLER* $master] || [string match TAPCELL* $master]} {
        incr fillers
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL $master]} { incr slvt }
}

set file [open $reports/${name}_summary.rpt w]
puts $file [format "mode           %s" $mode]
puts $file [format "corner         %s" $corner]
puts $file [format "setup_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "hold_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
puts $file [format "cells          %d" $cells]
puts $file [format "slvt_share     %.1f %%" [expr {100.0 * $slvt / $cells}]]
puts $file [format "taps_fillers   %d" $fillers]
close $file
report_design_area
puts [read [open $reports/${name}_summary.rpt]]

# ============================================================================
# Run-break margin
# ============================================================================

if {$mode eq "func" && $corner eq "ss"} {
    source [file join [file dirname [info script]] break_margin.tcl]
}
