// ============================================================================
// pcs_fit_lane.sv
// Residual test and band sums of one fit lane
// ============================================================================

module pcs_fit_lane
  import pcs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                word_valid,
  input  logic [127:0]        word,
  input  logic [2:0][15:0]    band_edge,
  input  logic [15:0]         resid_thresh,
  input  plane_t [3:0]        plane,
  output sums_t [3:0]         sums,
  output logic                busy
);

endmodule
