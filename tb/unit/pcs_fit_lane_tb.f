../../rtl/pcs_pkg.sv
../../rtl/pcs_fit_lane.sv
pcs_fit_lane_tb.sv
