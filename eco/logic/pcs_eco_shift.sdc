# ============================================================================
# pcs_eco_shift.sdc
# Budget of the scaled-range shifter
# ============================================================================

# The next range reaches the D inputs of class_range about 1,150 ps after the
# edge at SS, and class_scaled needs its input by about 1,360 ps.
create_clock -name core_clk -period 1176
set_input_delay 880 -clock core_clk [get_ports range_next*]
set_input_delay 400 -clock core_clk [get_ports scale_n*]
set_load 2 [all_outputs]
set_output_delay 0 -clock core_clk [all_outputs]
