# ============================================================================
# pcs_func.sdc
# Functional mode constraints of pcs_top
# ============================================================================

set core_clk_period 1176
set hclk_period     2500
set test_value      0

source [file join [file dirname [info script]] pcs_common.sdc]
