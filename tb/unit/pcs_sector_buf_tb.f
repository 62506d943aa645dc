../../rtl/pcs_pkg.sv
../../models/fakeram_256x128.v
../../rtl/pcs_sram_256x128.sv
../../rtl/pcs_sector_buf.sv
pcs_sector_buf_tb.sv
