# ============================================================================
# pcs_eco_regs.sdc
# Budget of the RUN_SCALE register logic
# ============================================================================

create_clock -name hclk -period 2500
set_input_delay 0 -clock hclk [all_inputs]
set_output_delay 1500 -clock hclk [all_outputs]
