// ============================================================================
// pcs_cdc.sv
// Commit, table and status crossings between hclk and core_clk
// ============================================================================

module pcs_cdc
  import pcs_pkg::*;
(
  // hclk side
  input  logic          hclk,
  input  logic          hresetn,
  input  pcs_cfg_t      host_cfg,
  input  logic          commit_issue,
  output logic          commit_free,
  output logic          commit_done,
  input  logic          table_issue,
  input  logic          table_write,
  input  logic          table_sel,
  input  logic [7:0]    table_word,
  input  logic [127:0]  table_wdata,
  output logic          table_free,
  output logic          table_done,
  output logic [127:0]  table_rdata,
  input  logic          command_cancel,
  output logic          core_in_reset,
  output logic          status_valid,
  output pcs_status_t   status_value,
  output logic [3:0]    status_events,

  // core_clk side
  input  logic          core_clk,
  input  logic          core_rst_n,
  output pcs_cfg_t      cfg_shadow,
  output logic          tbl_req,
  output logic          tbl_write,
  output logic          tbl_sel,
  output logic [7:0]    tbl_word,
  output logic [127:0]  tbl_wdata,
  input  logic          tbl_done,
  input  logic [127:0]  tbl_rdata,
  input  pcs_status_t   status,
  input  logic [3:0]    core_event
);

  // ==========================================================================
  // Synchronizers
  // ==========================================================================

  logic commit_request_host;
  logic table_request_host;
  logic status_ack_host;
  logic host_reset;

  logic commit_ack_core;
  logic table_ack_core;
  logic status_request_core;
  logic core_reset;

  logic commit_request_seen;
  logic table_request_seen;
  logic status_ack_seen;
  logic host_reset_seen;

  logic commit_ack_seen;
  logic table_ack_seen;
  logic status_request_seen;

  // Every bit here is a level of a four-phase handshake or a reset flag, so
  // each one is safe to synchronize on its own.
  pcs_sync #(.WIDTH(4)) u_sync_to_core (
    .clk (core_clk),
    .d   ({commit_request_host, table_request_host, status_ack_host, host_reset}),
    .q   ({commit_request_seen, table_request_seen, status_ack_seen, host_reset_seen})
  );

  pcs_sync #(.WIDTH(4)) u_sync_to_host (
    .clk (hclk),
    .d   ({commit_ack_core, table_ack_core, status_request_core, core_reset}),
    .q   ({commit_ack_seen, table_ack_seen, status_request_seen, core_in_reset})
  );

  // ==========================================================================
  // Reset flags
  // ==========================================================================

  always_ff @(posedge hclk) begin
    host_reset <= !hresetn;
  end

  always_ff @(posedge core_clk) begin
    core_reset <= !core_rst_n;
  end

  // ==========================================================================
  // Commit, hclk side
  // ==========================================================================

  pcs_cfg_t commit_data;

  // A cancel drops the request only while the core is in reset, which lasts
  // long enough for the core to see the request low before it can act again.
  always_ff @(posedge hclk) begin
    if (!hresetn)
      commit_request_host <= 1'b0;
    else if (commit_issue)
      commit_request_host <= 1'b1;
    else if (commit_ack_seen || command_cancel)
      commit_request_host <= 1'b0;
  end

  // Held configuration, never reset
  always_ff @(posedge hclk) begin
    if (commit_issue)
      commit_data <= host_cfg;
  end

  assign commit_free = !commit_request_host && !commit_ack_seen;
  assign commit_done = commit_request_host && commit_ack_seen;

  // ==========================================================================
  // Commit, core side
  // ==========================================================================

  // commit_data is stable while the synchronized request is high, so the
  // whole configuration is taken in one core cycle.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n)
      commit_ack_core <= 1'b0;
    else
      commit_ack_core <= commit_request_seen;
  end

  // The receiving registers of the crossings have gates written here,
  // because synthesis infers none on a register whose data path has a
  // timing exception. Each gate opens in the cycles in which its registers
  // load, and in reset for those with a reset. The layout's scan step ties
  // the test enables to scan_en.
  logic shadow_clk;

  pcs_clock_gate u_shadow_gate (
    .clk     (core_clk),
    .en      (!core_rst_n || (commit_request_seen && !commit_ack_core)),
    .test_en (1'b0),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk) begin
    if (!core_rst_n)
      cfg_shadow <= CFG_RESET;
    else
      cfg_shadow <= commit_data;
  end

  // ==========================================================================
  // Table command, hclk side
  // ==========================================================================

  logic         table_command_write;
  logic         table_command_sel;
  logic [7:0]   table_command_word;
  logic [127:0] table_command_data;

  always_ff @(posedge hclk) begin
    if (!hresetn)
      table_request_host <= 1'b0;
    else if (table_issue)
      table_request_host <= 1'b1;
    else if (table_ack_seen || command_cancel)
      table_request_host <= 1'b0;
  end

  // Held command, never reset
  always_ff @(posedge hclk) begin
    if (table_issue) begin
      table_command_write <= table_write;
      table_command_sel   <= table_sel;
      table_command_word  <= table_word;
      table_command_data  <= table_wdata;
    end
  end

  assign table_free = !table_request_host && !table_ack_seen;
  assign table_done = table_request_host && table_ack_seen;

  // ==========================================================================
  // Table command, core side
  // ==========================================================================

  logic         table_start;
  logic         table_finish;
  logic [127:0] table_data;

  assign table_start  = core_rst_n && table_request_seen && !table_ack_core && !tbl_req;
  assign table_finish = tbl_req && tbl_done;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      tbl_req        <= 1'b0;
      table_ack_core <= 1'b0;
    end else if (table_start) begin
      tbl_req <= 1'b1;
    end else if (table_finish) begin
      tbl_req        <= 1'b0;
      table_ack_core <= 1'b1;
    end else if (!table_request_seen) begin
      table_ack_core <= 1'b0;
    end
  end

  // One register carries the write data to ingest and the read data back.
  // The command is taken while the synchronized request is high, and the
  // read data stays unchanged until the next start, which waits for the
  // request to fall and rise again.
  logic table_clk;

  pcs_clock_gate u_table_gate (
    .clk     (core_clk),
    .en      (table_start || (table_finish && !tbl_write)),
    .test_en (1'b0),
    .gclk    (table_clk)
  );

  always_ff @(posedge core_clk) begin
    if (table_start) begin
      tbl_write <= table_command_write;
      tbl_sel   <= table_command_sel;
      tbl_word  <= table_command_word;
    end
  end

  always_ff @(posedge table_clk) begin
    if (table_start)
      table_data <= table_command_data;
    else
      table_data <= tbl_rdata;
  end

  assign tbl_wdata   = table_data;
  assign table_rdata = table_data;

  // ==========================================================================
  // Status return, core side
  // ==========================================================================

  logic        status_capture;
  logic [3:0]  events_pending;
  pcs_status_t status_held;
  logic [3:0]  events_held;

  // Capture stops in reset, so the held values stay stable for an hclk
  // copy that started before the core reset.
  assign status_capture = core_rst_n && !status_request_core && !status_ack_seen;

  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      status_request_core <= 1'b0;
      events_pending      <= '0;
    end else begin
      if (status_capture)
        status_request_core <= 1'b1;
      else if (status_ack_seen)
        status_request_core <= 1'b0;

      // Events are dropped while hclk is in reset
      if (status_capture || host_reset_seen)
        events_pending <= '0;
      else
        events_pending <= events_pending | core_event;
    end
  end

  logic status_clk;

  pcs_clock_gate u_status_gate (
    .clk     (core_clk),
    .en      (status_capture),
    .test_en (1'b0),
    .gclk    (status_clk)
  );

  // An event of the capture cycle goes into the held copy, so none is lost
  always_ff @(posedge status_clk) begin
    status_held <= status;
    events_held <= host_reset_seen ? 4'b0 : events_pending | core_event;
  end

  // ==========================================================================
  // Status return, hclk side
  // ==========================================================================

  logic events_armed;

  // A return taken in the first cycle after hresetn was captured before the
  // core saw the reset, so its counters are kept and its events dropped.
  // Any later return was captured after, because hresetn lasts far longer
  // than the synchronizers.
  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      status_ack_host <= 1'b0;
      events_armed    <= 1'b0;
    end else begin
      status_ack_host <= status_request_seen;
      events_armed    <= 1'b1;
    end
  end

  assign status_valid  = status_request_seen && !status_ack_host;
  assign status_value  = status_held;
  assign status_events = events_armed ? events_held : 4'b0;

endmodule
