../../rtl/pcs_pkg.sv
../../models/fakeram_256x128.v
../../models/ICGx1_ASAP7_75t_R.v
../../rtl/pcs_sram_256x128.sv
../../rtl/pcs_clock_gate.sv
../../rtl/pcs_sector_buf.sv
../../rtl/pcs_fit_lane.sv
../../rtl/pcs_sector_seq.sv
pcs_sector_seq_tb.sv
