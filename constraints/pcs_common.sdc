# ============================================================================
# pcs_common.sdc
# Clocks, ports and exceptions shared by both modes
# ============================================================================

# Times in ps, loads in fF. The mode file sets core_clk_period, hclk_period
# and test_value before sourcing this file.

source /opt/signoff/sdc.tcl

# ============================================================================
# Clocks
# ============================================================================

create_clock -name core_clk -period $core_clk_period [get_ports core_clk]
set_clock_uncertainty -setup 35 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

create_clock -name hclk -period $hclk_period [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold  8  [get_clocks hclk]

# ============================================================================
# Mode
# ============================================================================

# Scan enable selects the scan inputs of every flop and opens every clock
# gate, so it is held at the mode's value.
set_case_analysis $test_value [get_ports scan_en]

# Test mode bypasses the core reset synchronizer, so it is held at the mode's
# value.
set_case_analysis $test_value [get_ports test_mode]

# ============================================================================
# Drivers and loads
# ============================================================================

# Except timing views
if {![info exists ::views_without_driver] || !$::views_without_driver} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}

set_load 10 [all_outputs]

# ============================================================================
# Points in, core_clk
# ============================================================================

set core_outside [at_mean_arrival core_clk]

set points_in [get_ports {pts_tdata[*] pts_tuser[*] pts_tvalid pts_tlast}]
set_input_delay  {*}$core_outside -max 470 $points_in
set_input_delay  {*}$core_outside -min 0   $points_in
set_output_delay {*}$core_outside -max 470 [get_ports pts_tready]
set_output_delay {*}$core_outside -min 0   [get_ports pts_tready]

# ============================================================================
# Labels and descriptors out, core_clk
# ============================================================================

set streams_out [get_ports {lbl_tdata[*] lbl_tvalid lbl_tlast dsc_tdata[*] dsc_tvalid dsc_tlast}]
set streams_in  [get_ports {lbl_tready dsc_tready}]
set_output_delay {*}$core_outside -max 530 $streams_out
set_output_delay {*}$core_outside -min 0   $streams_out
set_input_delay  {*}$core_outside -max 530 $streams_in
set_input_delay  {*}$core_outside -min 0   $streams_in

# ============================================================================
# AHB-Lite, hclk
# ============================================================================

set hclk_outside [at_mean_arrival hclk]

set ahb_in  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set ahb_out [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_input_delay  {*}$hclk_outside -max 1250 $ahb_in
set_input_delay  {*}$hclk_outside -min 0    $ahb_in
set_output_delay {*}$hclk_outside -max 1250 $ahb_out
set_output_delay {*}$hclk_outside -min 0    $ahb_out

# ============================================================================
# Scan ports
# ============================================================================

source [file join [file dirname [info script]] pcs_scan_chains.tcl]

foreach {clock chains} $scan_chain_clocks {
    set outside [at_mean_arrival $clock]
    set chain_in  [get_ports [lmap chain $chains { format "scan_in\[%d\]" $chain }]]
    set chain_out [get_ports [lmap chain $chains { format "scan_out\[%d\]" $chain }]]
    set_input_delay  {*}$outside -max 2000 $chain_in
    set_input_delay  {*}$outside -min 0    $chain_in
    set_output_delay {*}$outside -max 2000 $chain_out
    set_output_delay {*}$outside -min 0    $chain_out
}

if {!$test_value} {
    # Outside shift the flops ignore their scan inputs and the tester ignores
    # the scan outputs, so the scan ports carry no data.
    set_false_path -from [get_ports {scan_in[*]}]
    set_false_path -to   [get_ports {scan_out[*]}]
}

# ============================================================================
# Derates
# ============================================================================

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The macros have typical views only, so their derate is twice the cells'.
set macro_cells [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late  1.10 -cell_delay $macro_cells

# ============================================================================
# Clock domain crossings
# ============================================================================

# Every crossing between core_clk and hclk passes a two-flop synchronizer or
# holds data that a synchronized flag qualifies. The bound keeps the data
# ahead of its flag, and hold has no meaning between unrelated clocks.
set_max_delay 1176 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks hclk]
set_max_delay 1176 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks core_clk]

# core_rst_n asserts at any time and is taken in through the reset
# synchronizer, so it has a bounded delay and no hold check.
set_max_delay 1176 -ignore_clock_latency -from [get_ports core_rst_n]
set_false_path -hold -from [get_ports core_rst_n]
