../../rtl/pcs_pkg.sv
../../models/fakeram_256x128.v
../../rtl/pcs_sram_256x128.sv
../../rtl/pcs_ingest.sv
pcs_ingest_tb.sv
