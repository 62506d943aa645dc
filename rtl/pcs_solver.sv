// ============================================================================
// pcs_solver.sv
// Shared plane solver for the four range bands
// ============================================================================

module pcs_solver
  import pcs_pkg::*;
(
  input  logic          clk,            // gated
  input  logic          rst_n,
  input  logic          start,          // pulse; sums and default_plane stable from start until done
  input  sums_t [3:0]   sums,
  input  plane_t [3:0]  default_plane,
  output logic          busy,           // 1 from the cycle after start until done
  output logic          done,           // pulse; plane and degenerate valid from done until the next start
  output plane_t [3:0]  plane,
  output logic [3:0]    degenerate
);

endmodule
