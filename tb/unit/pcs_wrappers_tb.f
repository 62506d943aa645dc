../../models/AO22x1_ASAP7_75t_R.v
../../models/INVx1_ASAP7_75t_R.v
../../models/fakeram_256x128.v
../../models/fakeram7_256x32.v
../../models/fakeregfile_64x64.v
../../models/ICGx1_ASAP7_75t_R.v
../../rtl/pcs_sram_256x128.sv
../../rtl/pcs_sram_256x32.sv
../../rtl/pcs_regfile_64x64.sv
../../rtl/pcs_clock_gate.sv
../../rtl/pcs_sync.sv
../../rtl/pcs_reset_sync.sv
pcs_wrappers_tb.sv
