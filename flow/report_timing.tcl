# ============================================================================
# report_timing.tcl
# Placed timing of pcs_top at the SS corner
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
estimate_parasitics -placement

set reports $::env(FLOW_REPORTS)
set name    placed

report_checks -path_delay max -group_path_count $report_path_count -format full_clock_expanded > $reports/setup.rpt
report_checks -path_delay min -group_path_count $report_path_count > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

set file [open $reports/summary.rpt w]
puts $file [format "setup_wns_ps   %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $file [format "setup_tns_ps   %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $file [format "hold_wns_ps    %.1f" [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $file [format "hold_tns_ps    %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
close $file
report_design_area
puts [read [open $reports/summary.rpt]]

# ============================================================================
# Run-break margin
# ============================================================================

source [file join [file dirname [info script]] break_margin.tcl]
