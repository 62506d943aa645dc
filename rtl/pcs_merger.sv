// ============================================================================
// pcs_merger.sv
// Run unions, descriptor table and end-of-sector fold
// ============================================================================

module pcs_merger
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ring entries
  input  logic          entry_valid,
  output logic          entry_ready,
  input  logic          entry_end,
  input  logic [7:0]    entry_label,
  input  logic          entry_fresh,
  input  logic          entry_init,
  input  logic          entry_union,
  input  logic [7:0]    entry_union_label,
  input  logic [1:0]    entry_points,
  input  logic          entry_continued,
  input  logic [95:0]   entry_box,

  // sector summary
  input  logic [127:0]  sector_header,
  input  fit_result_t   sector_fit,
  input  logic [7:0]    sector_labels,
  input  logic          sector_overflow,

  // descriptor beats
  output logic [127:0]  descriptor_beat_data,
  output logic          descriptor_beat_last,
  output logic          descriptor_beat_valid,
  input  logic          descriptor_beat_ready
);

endmodule
