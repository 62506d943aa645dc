// ============================================================================
// pcs_run_former.sv
// Ground test, run break and label allocation
// ============================================================================

module pcs_run_former
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // bank hand-over
  input  logic          lbl_start,
  input  pcs_cfg_t      lbl_cfg,
  input  fit_result_t   lbl_fit,
  input  sector_info_t  lbl_info,
  output logic          lbl_rd_en,
  output logic [9:0]    lbl_rd_word,
  input  logic [127:0]  lbl_rd_data,
  output logic          lbl_release,
  output logic          lbl_done,
  output logic          merger_clk_en,
  output logic          ev_overflow,

  // label beats
  output logic [63:0]   label_beat_data,
  output logic          label_beat_last,
  output logic          label_beat_valid,
  input  logic          label_beat_ready,

  // ring entries to the merger
  output logic          entry_valid,
  input  logic          entry_ready,
  output logic          entry_end,
  output logic [7:0]    entry_label,
  output logic          entry_fresh,
  output logic          entry_init,
  output logic          entry_union,
  output logic [7:0]    entry_union_label,
  output logic [1:0]    entry_points,
  output logic          entry_continued,
  output logic [95:0]   entry_box,

  // sector summary
  output logic [127:0]  sector_header,
  output fit_result_t   sector_fit,
  output logic [7:0]    sector_labels,
  output logic          sector_overflow,
  input  logic          descriptor_last_taken,
  output logic          label_pass_active
);

endmodule
