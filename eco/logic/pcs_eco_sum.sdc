# ============================================================================
# pcs_eco_sum.sdc
# Budget of the threshold adder
# ============================================================================

# Bit i of the threshold meets the window's ripple chain about 40 ps a bit
# after its first stage, so each bit is due that much later than the one
# below, and the 17th bit only at the state register. Each output takes the
# window gates that run_break drove.
create_clock -name core_clk -period 1176
set_input_delay 0 -clock core_clk [all_inputs]
set_load 6 [get_ports threshold*]
set_output_delay 1116 -clock core_clk [get_ports {threshold[0]}]
set_output_delay 1078 -clock core_clk [get_ports {threshold[1]}]
set_output_delay 1040 -clock core_clk [get_ports {threshold[2]}]
set_output_delay 1002 -clock core_clk [get_ports {threshold[3]}]
set_output_delay 964  -clock core_clk [get_ports {threshold[4]}]
set_output_delay 926  -clock core_clk [get_ports {threshold[5]}]
set_output_delay 888  -clock core_clk [get_ports {threshold[6]}]
set_output_delay 850  -clock core_clk [get_ports {threshold[7]}]
set_output_delay 812  -clock core_clk [get_ports {threshold[8]}]
set_output_delay 774  -clock core_clk [get_ports {threshold[9]}]
set_output_delay 736  -clock core_clk [get_ports {threshold[10]}]
set_output_delay 698  -clock core_clk [get_ports {threshold[11]}]
set_output_delay 660  -clock core_clk [get_ports {threshold[12]}]
set_output_delay 622  -clock core_clk [get_ports {threshold[13]}]
set_output_delay 584  -clock core_clk [get_ports {threshold[14]}]
set_output_delay 546  -clock core_clk [get_ports {threshold[15]}]
set_output_delay 400  -clock core_clk [get_ports carry_n]
