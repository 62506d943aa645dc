// ============================================================================
// pcs_top.sv
// Ground segmentation and cluster engine, top level
// ============================================================================

module pcs_top
  import pcs_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  // clocks and resets
  input  logic          core_clk,
  input  logic          core_rst_n,
  input  logic          hclk,
  input  logic          hresetn,

  // point stream
  input  logic [31:0]   pts_tdata,
  input  logic [14:0]   pts_tuser,
  input  logic          pts_tlast,
  input  logic          pts_tvalid,
  output logic          pts_tready,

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

  // AHB-Lite
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          irq,

  // test
  input  logic          scan_en,
  input  logic          test_mode,
  input  logic [15:0]   scan_in,
  output logic [15:0]   scan_out
);

  // ==========================================================================
  // Core reset
  // ==========================================================================

  logic                 rst_n;

  pcs_reset_sync u_reset_sync (
    .clk        (core_clk),
    .rst_in_n   (core_rst_n),
    .test_mode  (test_mode),
    .rst_out_n  (rst_n)
  );

  // ==========================================================================
  // Register file and clock crossing
  // ==========================================================================

  pcs_cfg_t             host_cfg;
  logic                 commit_issue;
  logic                 commit_free;
  logic                 commit_done;
  logic                 table_issue;
  logic                 table_write;
  logic                 table_sel;
  logic [7:0]           table_word;
  logic [127:0]         table_wdata;
  logic                 table_free;
  logic                 table_done;
  logic [127:0]         table_rdata;
  logic                 command_cancel;
  logic                 core_in_reset;
  logic                 status_valid;
  pcs_status_t          status_value;
  logic [3:0]           status_events;

  pcs_cfg_t             cfg_shadow;
  logic                 tbl_req;
  logic                 tbl_write;
  logic                 tbl_sel;
  logic [7:0]           tbl_word;
  logic [127:0]         tbl_wdata;
  logic                 tbl_done;
  logic [127:0]         tbl_rdata;
  pcs_status_t          status;
  logic [3:0]           core_event;

  pcs_ahb_regs u_ahb_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .host_cfg       (host_cfg),
    .commit_issue   (commit_issue),
    .commit_free    (commit_free),
    .commit_done    (commit_done),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_sel      (table_sel),
    .table_word     (table_word),
    .table_wdata    (table_wdata),
    .table_free     (table_free),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .command_cancel (command_cancel),
    .core_in_reset  (core_in_reset),
    .status_valid   (status_valid),
    .status_value   (status_value),
    .status_events  (status_events)
  );

  pcs_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .host_cfg       (host_cfg),
    .commit_issue   (commit_issue),
    .commit_free    (commit_free),
    .commit_done    (commit_done),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_sel      (table_sel),
    .table_word     (table_word),
    .table_wdata    (table_wdata),
    .table_free     (table_free),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .command_cancel (command_cancel),
    .core_in_reset  (core_in_reset),
    .status_valid   (status_valid),
    .status_value   (status_value),
    .status_events  (status_events),
    .core_clk       (core_clk),
    .core_rst_n     (rst_n),
    .cfg_shadow     (cfg_shadow),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_word       (tbl_word),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .status         (status),
    .core_event     (core_event)
  );

  // ==========================================================================
  // Ingest
  // ==========================================================================

  logic                 ingest_tready;
  logic                 open_req;
  logic                 open_grant;
  pcs_cfg_t             fill_cfg;
  logic                 fill_bank;
  logic                 close_valid;
  sector_info_t         close_info;
  sums_t [3:0]          seed_sums;
  logic                 seed_taken;
  logic                 buf_we;
  logic [1:0]           buf_macro;
  logic [7:0]           buf_addr;
  logic [127:0]         buf_wdata;
  logic                 stall;
  logic [1:0]           malformed_inc;
  logic                 ingest_open;

  pcs_ingest u_ingest (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .pts_tdata      (pts_tdata),
    .pts_tuser      (pts_tuser),
    .pts_tlast      (pts_tlast),
    .pts_tvalid     (pts_tvalid),
    .pts_tready     (ingest_tready),
    .enable         (cfg_shadow.enable),
    .open_req       (open_req),
    .open_grant     (open_grant),
    .fill_cfg       (fill_cfg),
    .close_valid    (close_valid),
    .close_info     (close_info),
    .seed_sums      (seed_sums),
    .seed_taken     (seed_taken),
    .buf_we         (buf_we),
    .buf_macro      (buf_macro),
    .buf_addr       (buf_addr),
    .buf_wdata      (buf_wdata),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_word       (tbl_word),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .stall          (stall),
    .malformed_inc  (malformed_inc),
    .open           (ingest_open)
  );

  // ==========================================================================
  // Sector buffer
  // ==========================================================================

  logic                         fit_start;
  logic                         fit_bank;
  logic                         fit_last;
  logic                         fit_busy;
  logic [NUM_LANES-1:0]         lane_valid;
  logic [NUM_LANES-1:0][127:0]  lane_word;
  logic                         lbl_rd_en;
  logic                         lbl_bank;
  logic [9:0]                   lbl_rd_word;
  logic [127:0]                 lbl_rd_data;

  pcs_sector_buf #(
    .NUM_LANES      (NUM_LANES)
  ) u_sector_buf (
    .clk            (core_clk),
    .rst_n          (rst_n),
    .wr_en          (buf_we),
    .wr_bank        (fill_bank),
    .wr_macro       (buf_macro),
    .wr_addr        (buf_addr),
    .wr_data        (buf_wdata),
    .fit_start      (fit_start),
    .fit_bank       (fit_bank),
    .fit_last       (fit_last),
    .fit_busy       (fit_busy),
    .lane_valid     (lane_valid),
    .lane_word      (lane_word),
    .lbl_rd_en      (lbl_rd_en),
    .lbl_rd_bank    (lbl_bank),
    .lbl_rd_word    (lbl_rd_word),
    .lbl_rd_data    (lbl_rd_data)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  logic [NUM_LANES-1:0]         lane_clk_en;
  logic                         lane_clear;
  pcs_cfg_t                     fit_cfg;
  plane_t [3:0]                 fit_plane;
  logic [NUM_LANES-1:0]         lane_busy;
  sums_t [NUM_LANES-1:0][3:0]   lane_sums;

  logic                         solver_clk_en;
  logic                         solver_start;
  sums_t [3:0]                  solver_sums;
  plane_t [3:0]                 solver_default;
  logic                         solver_busy;
  logic                         solver_done;
  plane_t [3:0]                 solver_plane;
  logic [3:0]                   solver_degenerate;

  logic                         lbl_start;
  pcs_cfg_t                     lbl_cfg;
  fit_result_t                  lbl_fit;
  sector_info_t                 lbl_info;
  logic                         lbl_release;
  logic                         lbl_done;
  logic                         ev_overflow;
  logic                         ev_sector_done;
  logic                         out_empty;

  pcs_sector_seq #(
    .NUM_LANES          (NUM_LANES)
  ) u_sector_seq (
    .clk                (core_clk),
    .rst_n              (rst_n),
    .cfg_shadow         (cfg_shadow),
    .open_req           (open_req),
    .open_grant         (open_grant),
    .fill_cfg           (fill_cfg),
    .fill_bank          (fill_bank),
    .close_valid        (close_valid),
    .close_info         (close_info),
    .seed_sums          (seed_sums),
    .seed_taken         (seed_taken),
    .ingest_open        (ingest_open),
    .stall              (stall),
    .malformed_inc      (malformed_inc),
    .fit_start          (fit_start),
    .fit_bank           (fit_bank),
    .fit_last           (fit_last),
    .fit_busy           (fit_busy),
    .lane_valid         (lane_valid),
    .lane_clk_en        (lane_clk_en),
    .lane_clear         (lane_clear),
    .fit_cfg            (fit_cfg),
    .fit_plane          (fit_plane),
    .lane_busy          (lane_busy),
    .lane_sums          (lane_sums),
    .solver_clk_en      (solver_clk_en),
    .solver_start       (solver_start),
    .solver_sums        (solver_sums),
    .solver_default     (solver_default),
    .solver_busy        (solver_busy),
    .solver_done        (solver_done),
    .solver_plane       (solver_plane),
    .solver_degenerate  (solver_degenerate),
    .lbl_start          (lbl_start),
    .lbl_bank           (lbl_bank),
    .lbl_cfg            (lbl_cfg),
    .lbl_fit            (lbl_fit),
    .lbl_info           (lbl_info),
    .lbl_release        (lbl_release),
    .lbl_done           (lbl_done),
    .ev_overflow        (ev_overflow),
    .ev_sector_done     (ev_sector_done),
    .out_empty          (out_empty),
    .status             (status),
    .core_event         (core_event)
  );

  // ==========================================================================
  // Fit lanes
  // ==========================================================================

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    logic lane_clk;

    pcs_clock_gate u_lane_gate (
      .clk          (core_clk),
      .en           (lane_clk_en[lane]),
      .test_en      (scan_en),
      .gclk         (lane_clk)
    );

    pcs_fit_lane u_fit_lane (
      .clk          (lane_clk),
      .rst_n        (rst_n),
      .clear        (lane_clear),
      .word_valid   (lane_valid[lane]),
      .word         (lane_word[lane]),
      .band_edge    (fit_cfg.band_edge),
      .resid_thresh (fit_cfg.resid_thresh),
      .plane        (fit_plane),
      .sums         (lane_sums[lane]),
      .busy         (lane_busy[lane])
    );
  end

  // ==========================================================================
  // Solver
  // ==========================================================================

  logic                 solver_clk;

  pcs_clock_gate u_solver_gate (
    .clk            (core_clk),
    .en             (solver_clk_en),
    .test_en        (scan_en),
    .gclk           (solver_clk)
  );

  pcs_solver u_solver (
    .clk            (solver_clk),
    .rst_n          (rst_n),
    .start          (solver_start),
    .sums           (solver_sums),
    .default_plane  (solver_default),
    .busy           (solver_busy),
    .done           (solver_done),
    .plane          (solver_plane),
    .degenerate     (solver_degenerate)
  );

  // ==========================================================================
  // Run former, merger and output streams
  // ==========================================================================

  logic                 merger_clk_en;
  logic                 merger_clk;
  logic [63:0]          label_beat_data;
  logic                 label_beat_last;
  logic                 label_beat_valid;
  logic                 label_beat_ready;
  logic                 entry_valid;
  logic                 entry_ready;
  logic                 entry_end;
  logic [7:0]           entry_label;
  logic                 entry_fresh;
  logic                 entry_init;
  logic                 entry_union;
  logic [7:0]           entry_union_label;
  logic [1:0]           entry_points;
  logic                 entry_continued;
  logic [95:0]          entry_box;
  logic [127:0]         sector_header;
  fit_result_t          sector_fit;
  logic [7:0]           sector_labels;
  logic                 sector_overflow;
  logic                 descriptor_last_taken;
  logic                 label_pass_active;
  logic [127:0]         descriptor_beat_data;
  logic                 descriptor_beat_last;
  logic                 descriptor_beat_valid;
  logic                 descriptor_beat_ready;
  logic                 out_lbl_tvalid;
  logic                 out_dsc_tvalid;

  pcs_run_former u_run_former (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .lbl_start              (lbl_start),
    .lbl_cfg                (lbl_cfg),
    .lbl_fit                (lbl_fit),
    .lbl_info               (lbl_info),
    .lbl_rd_en              (lbl_rd_en),
    .lbl_rd_word            (lbl_rd_word),
    .lbl_rd_data            (lbl_rd_data),
    .lbl_release            (lbl_release),
    .lbl_done               (lbl_done),
    .merger_clk_en          (merger_clk_en),
    .ev_overflow            (ev_overflow),
    .label_beat_data        (label_beat_data),
    .label_beat_last        (label_beat_last),
    .label_beat_valid       (label_beat_valid),
    .label_beat_ready       (label_beat_ready),
    .entry_valid            (entry_valid),
    .entry_ready            (entry_ready),
    .entry_end              (entry_end),
    .entry_label            (entry_label),
    .entry_fresh            (entry_fresh),
    .entry_init             (entry_init),
    .entry_union            (entry_union),
    .entry_union_label      (entry_union_label),
    .entry_points           (entry_points),
    .entry_continued        (entry_continued),
    .entry_box              (entry_box),
    .sector_header          (sector_header),
    .sector_fit             (sector_fit),
    .sector_labels          (sector_labels),
    .sector_overflow        (sector_overflow),
    .descriptor_last_taken  (descriptor_last_taken),
    .label_pass_active      (label_pass_active)
  );

  pcs_clock_gate u_merger_gate (
    .clk            (core_clk),
    .en             (merger_clk_en),
    .test_en        (scan_en),
    .gclk           (merger_clk)
  );

  pcs_merger u_merger (
    .clk                    (merger_clk),
    .rst_n                  (rst_n),
    .entry_valid            (entry_valid),
    .entry_ready            (entry_ready),
    .entry_end              (entry_end),
    .entry_label            (entry_label),
    .entry_fresh            (entry_fresh),
    .entry_init             (entry_init),
    .entry_union            (entry_union),
    .entry_union_label      (entry_union_label),
    .entry_points           (entry_points),
    .entry_continued        (entry_continued),
    .entry_box              (entry_box),
    .sector_header          (sector_header),
    .sector_fit             (sector_fit),
    .sector_labels          (sector_labels),
    .sector_overflow        (sector_overflow),
    .descriptor_beat_data   (descriptor_beat_data),
    .descriptor_beat_last   (descriptor_beat_last),
    .descriptor_beat_valid  (descriptor_beat_valid),
    .descriptor_beat_ready  (descriptor_beat_ready)
  );

  pcs_out_stream u_out_stream (
    .clk                    (core_clk),
    .rst_n                  (rst_n),
    .label_beat_data        (label_beat_data),
    .label_beat_last        (label_beat_last),
    .label_beat_valid       (label_beat_valid),
    .label_beat_ready       (label_beat_ready),
    .descriptor_beat_data   (descriptor_beat_data),
    .descriptor_beat_last   (descriptor_beat_last),
    .descriptor_beat_valid  (descriptor_beat_valid),
    .descriptor_beat_ready  (descriptor_beat_ready),
    .descriptor_last_taken  (descriptor_last_taken),
    .label_pass_active      (label_pass_active),
    .lbl_tdata              (lbl_tdata),
    .lbl_tvalid             (out_lbl_tvalid),
    .lbl_tlast              (lbl_tlast),
    .lbl_tready             (lbl_tready),
    .dsc_tdata              (dsc_tdata),
    .dsc_tvalid             (out_dsc_tvalid),
    .dsc_tlast              (dsc_tlast),
    .dsc_tready             (dsc_tready),
    .ev_sector_done         (ev_sector_done),
    .empty                  (out_empty)
  );

  // ==========================================================================
  // Port handshakes
  // ==========================================================================

  // The synchronized reset is a flop output, so these handshakes still change
  // only on core_clk edges while they close the ports during a core reset.
  assign pts_tready = ingest_tready & rst_n;
  assign lbl_tvalid = out_lbl_tvalid & rst_n;
  assign dsc_tvalid = out_dsc_tvalid & rst_n;

  // Scan outputs are driven once the chains are stitched
  assign scan_out = '0;

endmodule
