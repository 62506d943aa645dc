../../models/AO22x1_ASAP7_75t_R.v
../../models/INVx1_ASAP7_75t_R.v
../../rtl/pcs_pkg.sv
../../rtl/pcs_sync.sv
../../rtl/pcs_reset_sync.sv
../../rtl/pcs_cdc.sv
../../rtl/pcs_ahb_regs.sv
pcs_control_tb.sv
