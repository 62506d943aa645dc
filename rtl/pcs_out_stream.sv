// ============================================================================
// pcs_out_stream.sv
// Label and descriptor streams with skid buffers
// ============================================================================

module pcs_out_stream
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // label beats
  input  logic [63:0]   label_beat_data,
  input  logic          label_beat_last,
  input  logic          label_beat_valid,
  output logic          label_beat_ready,

  // descriptor beats
  input  logic [127:0]  descriptor_beat_data,
  input  logic          descriptor_beat_last,
  input  logic          descriptor_beat_valid,
  output logic          descriptor_beat_ready,
  output logic          descriptor_last_taken,
  input  logic          label_pass_active,

  // label stream
  output logic [63:0]   lbl_tdata,
  output logic          lbl_tvalid,
  output logic          lbl_tlast,
  input  logic          lbl_tready,

  // descriptor stream
  output logic [127:0]  dsc_tdata,
  output logic          dsc_tvalid,
  output logic          dsc_tlast,
  input  logic          dsc_tready,

  output logic          ev_sector_done,
  output logic          empty
);

endmodule
