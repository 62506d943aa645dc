../../rtl/pcs_pkg.sv
../../rtl/pcs_sync.sv
../../rtl/pcs_reset_sync.sv
../../rtl/pcs_cdc.sv
../../rtl/pcs_ahb_regs.sv
pcs_control_tb.sv
