// ============================================================================
// pcs_sector_buf.sv
// Sector buffer banks with fill, fit and label ports
// ============================================================================

module pcs_sector_buf
  import pcs_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // write port
  input  logic                          wr_en,
  input  logic                          wr_bank,
  input  logic [1:0]                    wr_macro,
  input  logic [7:0]                    wr_addr,
  input  logic [127:0]                  wr_data,

  // fit read
  input  logic                          fit_start,
  input  logic                          fit_bank,
  output logic                          fit_last,
  output logic                          fit_busy,
  output logic [NUM_LANES-1:0]          lane_valid,
  output logic [NUM_LANES-1:0][127:0]   lane_word,

  // label read
  input  logic                          lbl_rd_en,
  input  logic                          lbl_rd_bank,
  input  logic [9:0]                    lbl_rd_addr,
  output logic [127:0]                  lbl_rd_data
);

endmodule
