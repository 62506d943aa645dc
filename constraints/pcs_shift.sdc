# ============================================================================
# pcs_shift.sdc
# Scan shift mode constraints of pcs_top
# ============================================================================

set core_clk_period 10000
set hclk_period     10000
set test_value      1

source [file join [file dirname [info script]] pcs_common.sdc]
