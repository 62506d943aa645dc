# ============================================================================
# pcs_eco_shift.sdc
# Budget of the scaled-range shifter
# ============================================================================

# The next range reaches the D inputs of class_range about 860 ps after the
# launching register's clock at SS, and class_scaled needs its input about
# 250 ps later. With the budget of 296 ps that the first trial gave, the
# shifter was built of RVT gates and took 275 ps in the layout (-28.9 ps),
# so the budget leaves 100 ps for wires.
create_clock -name core_clk -period 1176
set_input_delay 880 -clock core_clk [get_ports range_next*]
set_input_delay 400 -clock core_clk [get_ports scale_n*]
set_load 2 [all_outputs]
set_output_delay 150 -clock core_clk [all_outputs]
