# ============================================================================
# pcs_eco_shift.sdc
# Budget of the scaled-range shifter
# ============================================================================

# The new range reaches the D inputs of class_range about 800 ps after the
# launching register's clock at SS on the gated base, and class_scaled needs
# its input about 250 ps later. With the budget of 296 ps that the first
# trial of release 1.1 gave, the shifter was built of RVT gates and took 275
# ps in the layout (-28.9 ps), so the budget leaves 100 ps for wires. The
# gate's enable arrives about 400 ps after the clock.
create_clock -name core_clk -period 1176
set_input_delay 880 -clock core_clk [get_ports range_new*]
set_input_delay 500 -clock core_clk [get_ports range_load*]
set_input_delay 150 -clock core_clk [get_ports range_held_n*]
set_input_delay 400 -clock core_clk [get_ports scale_n*]
set_load 2 [all_outputs]
set_output_delay 150 -clock core_clk [all_outputs]
