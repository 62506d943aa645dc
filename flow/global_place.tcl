# ============================================================================
# global_place.tcl
# Port buffers and timing-driven global placement
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
set_thread_count $thread_count

read_db $::env(FLOW_IN)
source [file join [file dirname [info script]] read_libraries.tcl]
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $base_dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers

# ============================================================================
# Port buffers
# ============================================================================

buffer_ports -inputs -outputs -buffer_cell $port_buffer

# test_mode is held by case analysis, which buffer_ports passes over.
insert_buffer -buffer_cell $port_buffer -net test_mode -buffer_name test_mode_buffer -net_name test_mode_buffered

# ============================================================================
# Placement
# ============================================================================

# The channels between the row macros are kept free of logic while the
# cells find their places. Logic there pulls the read buses of distant
# macros along the row, where only M6 runs over the macros, and M6
# overflowed at the channels. The blockages are soft and are removed again,
# so that legalization and repair can still use the channels.
set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set row {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[[$inst getMaster] isBlock] && [$box yMin] == [$core yMin]} {
        lappend row [list [$box xMin] [$box xMax] [$box yMax]]
    }
}
set row [lsort -integer -index 0 $row]
lappend row [list [$core xMax] [$core xMax] 0]
set channel_blockages {}
foreach west [lrange $row 0 end-1] east [lrange $row 1 end] {
    lassign $west -> west_edge top
    set east_edge [lindex $east 0]
    if {$east_edge - $west_edge < $channel_least * $dbu} continue
    set blockage [odb::dbBlockage_create $block $west_edge [$core yMin] $east_edge $top]
    $blockage setSoft
    lappend channel_blockages $blockage
}
puts "channel blockages: [llength $channel_blockages]"

global_placement -timing_driven -density $place_density -random_seed $place_seed

foreach blockage $channel_blockages {
    odb::dbBlockage_destroy $blockage
}

estimate_parasitics -placement
report_design_area
report_wns
report_tns

write_db $::env(FLOW_OUT)
write_def $::env(FLOW_OUT_DEF)
