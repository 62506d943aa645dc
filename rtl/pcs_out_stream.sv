// ============================================================================
// pcs_out_stream.sv
// Label and descriptor streams with skid buffers
// ============================================================================

module pcs_out_stream (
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

  // ==========================================================================
  // Label stream
  // ==========================================================================

  pcs_skid_buffer #(.WIDTH(65)) u_label_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({label_beat_last, label_beat_data}),
    .in_valid  (label_beat_valid),
    .in_ready  (label_beat_ready),
    .out_data  ({lbl_tlast, lbl_tdata}),
    .out_valid (lbl_tvalid),
    .out_ready (lbl_tready)
  );

  // ==========================================================================
  // Descriptor stream
  // ==========================================================================

  pcs_skid_buffer #(.WIDTH(129)) u_descriptor_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_data   ({descriptor_beat_last, descriptor_beat_data}),
    .in_valid  (descriptor_beat_valid),
    .in_ready  (descriptor_beat_ready),
    .out_data  ({dsc_tlast, dsc_tdata}),
    .out_valid (dsc_tvalid),
    .out_ready (dsc_tready)
  );

  assign descriptor_last_taken = descriptor_beat_valid && descriptor_beat_ready && descriptor_beat_last;

  // ==========================================================================
  // Status
  // ==========================================================================

  // A spare entry is held only behind a valid output register.
  assign empty = !lbl_tvalid && !dsc_tvalid && !label_pass_active;

  always_ff @(posedge clk) begin
    if (!rst_n)
      ev_sector_done <= 1'b0;
    else
      ev_sector_done <= dsc_tvalid && dsc_tready && dsc_tlast;
  end

endmodule
