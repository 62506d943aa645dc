../../rtl/pcs_pkg.sv
../../rtl/pcs_solver_div.sv
../../rtl/pcs_solver.sv
pcs_solver_tb.sv
