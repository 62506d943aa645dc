// ============================================================================
// pcs_ingest.sv
// Point stream, table lookups, ring words and seed sums
// ============================================================================

module pcs_ingest
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // point stream
  input  logic [31:0]   pts_tdata,
  input  logic [14:0]   pts_tuser,
  input  logic          pts_tlast,
  input  logic          pts_tvalid,
  output logic          pts_tready,
  input  logic          enable,

  // sector open and close
  output logic          open_req,
  input  logic          open_grant,
  input  pcs_cfg_t      fill_cfg,
  output logic          close_valid,
  output sector_info_t  close_info,
  output sums_t [3:0]   seed_sums,
  input  logic          seed_taken,

  // buffer write port
  output logic          buf_we,
  output logic [1:0]    buf_macro,
  output logic [7:0]    buf_addr,
  output logic [127:0]  buf_wdata,

  // table commands
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic          tbl_sel,
  input  logic [7:0]    tbl_word,
  input  logic [127:0]  tbl_wdata,
  output logic          tbl_done,
  output logic [127:0]  tbl_rdata,

  // counters
  output logic          stall,
  output logic [1:0]    malformed_inc,
  output logic          open
);

endmodule
