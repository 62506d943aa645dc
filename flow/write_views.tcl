# ============================================================================
# write_views.tcl
# Abstract, constraints or timing model of pcs_top
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $::env(FLOW_THREADS)

set corner $::env(FLOW_CORNER)
set tag    [dict get {ss SS tt TT ff FF} $corner]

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

# ============================================================================
# Abstract
# ============================================================================

# The abstract blocks M1 to M7 over the whole block, because the chip routes
# over it on M8 and M9 only.
if {[info exists ::env(FLOW_OUT_LEF)]} {
    write_abstract_lef -bloat_occupied_layers $::env(FLOW_OUT_LEF)
    exit
}

# ============================================================================
# Constraints and parasitics
# ============================================================================

# The timing model leaves the driving cell out, because the chip times the
# block's inputs with its own drivers. The constraint views keep it.
if {![info exists ::env(FLOW_OUT_SDC)]} {
    set ::views_without_driver 1
}

# Parasitics are read ahead of the SDC, because its port delays count from
# the register nearest the mean clock arrival, which must be found from the
# extracted clock arrivals. They are read again after the SDC so that its
# output loads are timed with them.
set ::clock_tree_built 1
read_spef $::env(FLOW_SPEF)
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(FLOW_SPEF)

# ============================================================================
# Constraint view
# ============================================================================

# Each clock's reference register and its arrival are added to the view as
# comments, so the chip can see where the port budgets start and the check
# can hold the register to the extracted mean.
if {[info exists ::env(FLOW_OUT_SDC)]} {
    set sdc_file $::env(FLOW_OUT_SDC)
    write_sdc $sdc_file

    set stream [open $sdc_file]
    set text [read $stream]
    close $stream
    set references {}
    foreach {line clock pin} [regexp -all -inline {\-clock \[get_clocks \{([^\}]+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} $text] {
        dict set references $clock $pin 1
    }

    set stream [open $sdc_file a]
    dict for {clock pins} $references {
        set mean [mean_clock_arrival $clock]
        foreach pin [dict keys $pins] {
            with_output_to_variable arrival [list report_arrival [get_pins $pin]]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $arrival match early late]} {
                error "no rising arrival of $clock at $pin"
            }
            puts $stream [format "# reference %s %s arrival %.2f ps, register mean %.2f ps, corner %s" \
                $clock $pin [expr {($early + $late) / 2.0}] $mean $corner]
        }
    }
    close $stream
    exit
}

# ============================================================================
# Timing model
# ============================================================================

foreach clock {core_clk hclk} {
    puts [format "views: %s %s register mean %.1f ps" $corner $clock [mean_clock_arrival $clock]]
}

report_checks -path_delay max -group_path_count 1
report_checks -path_delay min -group_path_count 1

write_timing_model -library_name ${top_module}_$corner -cell_name $top_module $::env(FLOW_OUT_LIB)
