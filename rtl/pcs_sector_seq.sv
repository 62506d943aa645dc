// ============================================================================
// pcs_sector_seq.sv
// Bank states, fit passes, solver control and counters
// ============================================================================

module pcs_sector_seq
  import pcs_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  pcs_cfg_t                          cfg_shadow,

  // ingest
  input  logic                              open_req,
  output logic                              open_grant,
  output pcs_cfg_t                          fill_cfg,
  output logic                              fill_bank,
  input  logic                              close_valid,
  input  sector_info_t                      close_info,
  input  sums_t [3:0]                       seed_sums,
  output logic                              seed_taken,
  input  logic                              ingest_open,
  input  logic                              stall,
  input  logic [1:0]                        malformed_inc,

  // buffer fit read
  output logic                              fit_start,
  output logic                              fit_bank,
  input  logic                              fit_last,
  input  logic                              fit_busy,
  input  logic [NUM_LANES-1:0]              lane_valid,

  // fit lanes
  output logic [NUM_LANES-1:0]              lane_clk_en,
  output logic                              lane_clear,
  output pcs_cfg_t                          fit_cfg,
  output plane_t [3:0]                      fit_plane,
  input  logic [NUM_LANES-1:0]              lane_busy,
  input  sums_t [NUM_LANES-1:0][3:0]        lane_sums,

  // solver
  output logic                              solver_clk_en,
  output logic                              solver_start,
  output sums_t [3:0]                       solver_sums,
  output plane_t [3:0]                      solver_default,
  input  logic                              solver_busy,
  input  logic                              solver_done,
  input  plane_t [3:0]                      solver_plane,
  input  logic [3:0]                        solver_degenerate,

  // label side
  output logic                              lbl_start,
  output logic                              lbl_bank,
  output pcs_cfg_t                          lbl_cfg,
  output fit_result_t                       lbl_fit,
  output sector_info_t                      lbl_info,
  input  logic                              lbl_release,
  input  logic                              lbl_done,
  input  logic                              ev_overflow,
  input  logic                              ev_sector_done,
  input  logic                              out_empty,

  // status
  output pcs_status_t                       status,
  output logic [3:0]                        core_event
);

  typedef enum logic [2:0] {
    BANK_FREE,
    BANK_FILL,
    BANK_FULL,
    BANK_FIT,
    BANK_FITTED,
    BANK_LABEL
  } bank_state_t;

  typedef enum logic [1:0] {
    FIT_IDLE,
    FIT_SOLVE,
    FIT_PASS
  } fit_phase_t;

  localparam int LAST_PASS = 3;

  function automatic sums_t add_sums(sums_t left, sums_t right);
    sums_t total;
    total.n   = left.n   + right.n;
    total.sx  = left.sx  + right.sx;
    total.sy  = left.sy  + right.sy;
    total.sz  = left.sz  + right.sz;
    total.sxx = left.sxx + right.sxx;
    total.sxy = left.sxy + right.sxy;
    total.syy = left.syy + right.syy;
    total.sxz = left.sxz + right.sxz;
    total.syz = left.syz + right.syz;
    return total;
  endfunction

  // ==========================================================================
  // Bank events
  // ==========================================================================

  bank_state_t  bank_state [2];
  pcs_cfg_t     bank_cfg   [2];
  sector_info_t bank_info  [2];
  fit_phase_t   fit_phase;
  logic [1:0]   pass_index;
  logic         label_busy;
  logic         label_head;

  logic         open_now;
  logic         open_target;
  logic         close_now;
  logic         seed_now;
  logic         seed_target;
  logic         fit_done_now;
  logic         pass_done_now;
  logic         label_now;
  logic         label_target;
  logic         any_fill;
  logic         any_full;
  logic         any_fitted;
  logic [1:0]   label_count;

  always_comb begin
    any_fill    = 1'b0;
    any_full    = 1'b0;
    any_fitted  = 1'b0;
    label_count = 2'd0;
    for (int bank = 0; bank < 2; bank++) begin
      any_fill    = any_fill   || bank_state[bank] == BANK_FILL;
      any_full    = any_full   || bank_state[bank] == BANK_FULL;
      any_fitted  = any_fitted || bank_state[bank] == BANK_FITTED;
      label_count = label_count + 2'(bank_state[bank] == BANK_LABEL);
    end
  end

  // Open into the lower free bank
  assign open_now    = open_req && !any_fill && (bank_state[0] == BANK_FREE || bank_state[1] == BANK_FREE);
  assign open_target = bank_state[0] != BANK_FREE;

  assign close_now   = close_valid && bank_state[fill_bank] == BANK_FILL;

  // The planes and point counts of a fit stay in the solver until the bank's
  // label start, so the next fit waits while a bank is fitted.
  assign seed_now    = fit_phase == FIT_IDLE && !any_fitted && (close_now || any_full);
  assign seed_target = close_now ? fill_bank : bank_state[1] == BANK_FULL;

  assign fit_done_now  = fit_phase == FIT_SOLVE && solver_done;
  assign pass_done_now = fit_phase == FIT_PASS && !fit_busy && lane_busy == '0;

  assign label_now    = any_fitted && (!label_busy || lbl_done);
  assign label_target = bank_state[1] == BANK_FITTED;

  // ==========================================================================
  // Bank states
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_state[0] <= BANK_FREE;
      bank_state[1] <= BANK_FREE;
    end else begin
      if (open_now) begin
        bank_state[open_target] <= BANK_FILL;
      end
      if (close_now) begin
        bank_state[fill_bank] <= BANK_FULL;
      end
      if (seed_now) begin
        bank_state[seed_target] <= BANK_FIT;
      end
      if (fit_done_now && pass_index == 2'(LAST_PASS)) begin
        bank_state[fit_bank] <= BANK_FITTED;
      end
      if (label_now) begin
        bank_state[label_target] <= BANK_LABEL;
      end
      if (lbl_release) begin
        bank_state[label_head] <= BANK_FREE;
      end
    end
  end

  // Banks leave label in the order they entered it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_head <= 1'b0;
    end else if (lbl_release) begin
      label_head <= !label_head;
    end else if (label_now && label_count == 2'd0) begin
      label_head <= label_target;
    end
  end

  // ==========================================================================
  // Open and close
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_grant <= 1'b0;
      fill_bank  <= 1'b0;
    end else begin
      open_grant <= open_now;
      if (open_now) begin
        fill_bank <= open_target;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (open_now) begin
      bank_cfg[open_target] <= cfg_shadow;
    end
    if (close_now) begin
      bank_info[fill_bank] <= close_info;
    end
  end

  assign fill_cfg = bank_cfg[fill_bank];

  // ==========================================================================
  // Fit passes
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_phase    <= FIT_IDLE;
      pass_index   <= 2'd0;
      fit_bank     <= 1'b0;
      seed_taken   <= 1'b0;
      solver_start <= 1'b0;
      fit_start    <= 1'b0;
      lane_clear   <= 1'b0;
    end else begin
      seed_taken   <= seed_now;
      solver_start <= seed_now || pass_done_now;
      fit_start    <= 1'b0;
      lane_clear   <= 1'b0;
      if (seed_now) begin
        fit_phase  <= FIT_SOLVE;
        pass_index <= 2'd0;
        fit_bank   <= seed_target;
      end else if (fit_done_now) begin
        if (pass_index == 2'(LAST_PASS)) begin
          fit_phase <= FIT_IDLE;
        end else begin
          fit_phase  <= FIT_PASS;
          pass_index <= pass_index + 2'd1;
          fit_start  <= 1'b1;
          lane_clear <= 1'b1;
        end
      end else if (pass_done_now) begin
        fit_phase <= FIT_SOLVE;
      end
    end
  end

  // Lane reduction
  sums_t [3:0] lane_total;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lane_total[b] = lane_sums[0][b];
      for (int l = 1; l < NUM_LANES; l++) begin
        lane_total[b] = add_sums(lane_total[b], lane_sums[l][b]);
      end
    end
  end

  // Solver inputs hold from start to done
  always_ff @(posedge clk) begin
    if (seed_now) begin
      solver_sums <= seed_sums;
    end else if (pass_done_now) begin
      solver_sums <= lane_total;
    end
  end

  assign solver_default = bank_cfg[fit_bank].default_plane;
  assign fit_cfg        = bank_cfg[fit_bank];
  assign fit_plane      = solver_plane;

  // ==========================================================================
  // Clock enables
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_clk_en[l] = !rst_n || lane_clear || lane_valid[l] || lane_busy[l];
    end
  end

  // done is held in the solver's own flops, so its clock runs one more edge
  assign solver_clk_en = !rst_n || solver_start || solver_busy || solver_done;

  // ==========================================================================
  // Label start
  // ==========================================================================

  logic [3:0] seed_degenerate;

  always_ff @(posedge clk) begin
    if (fit_done_now && pass_index == 2'd0) begin
      seed_degenerate <= solver_degenerate;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      label_busy <= 1'b0;
      lbl_start  <= 1'b0;
      lbl_bank   <= 1'b0;
    end else begin
      lbl_start <= label_now;
      if (label_now) begin
        label_busy <= 1'b1;
        lbl_bank   <= label_target;
      end else if (lbl_done) begin
        label_busy <= 1'b0;
      end
    end
  end

  // The fit result is read from the solver until the next seed start
  always_comb begin
    lbl_fit.plane           = solver_plane;
    lbl_fit.degenerate      = solver_degenerate;
    lbl_fit.seed_degenerate = seed_degenerate;
    for (int b = 0; b < 4; b++) begin
      lbl_fit.points[b] = solver_sums[b].n;
    end
  end

  assign lbl_cfg  = bank_cfg[lbl_bank];
  assign lbl_info = bank_info[lbl_bank];

  // ==========================================================================
  // Solver gap
  // ==========================================================================

  // Counts from the cycle after the last read of a pass, or after the seed
  // sums are taken, up to and including the done cycle.
  logic        gap_run;
  logic [15:0] gap_count;
  logic [15:0] gap_max;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gap_run   <= 1'b0;
      gap_count <= '0;
      gap_max   <= '0;
    end else begin
      if (seed_now || fit_last) begin
        gap_run   <= 1'b1;
        gap_count <= 16'd1;
      end else if (fit_done_now) begin
        gap_run <= 1'b0;
      end else if (gap_run && gap_count != 16'hFFFF) begin
        gap_count <= gap_count + 16'd1;
      end
      if (fit_done_now && gap_count > gap_max) begin
        gap_max <= gap_count;
      end
    end
  end

  // ==========================================================================
  // Counters and events
  // ==========================================================================

  // Inputs are registered once, so each counter adds from a flop
  logic [31:0] sector_count;
  logic [31:0] overflow_count;
  logic [31:0] malformed_count;
  logic [31:0] stall_count;
  logic [1:0]  malformed_step;
  logic        stall_step;
  logic        idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_event     <= '0;
      malformed_step <= '0;
      stall_step     <= 1'b0;
      idle           <= 1'b1;
    end else begin
      core_event[EV_SECTOR_DONE] <= ev_sector_done;
      core_event[EV_OVERFLOW]    <= ev_overflow;
      core_event[EV_MALFORMED]   <= malformed_inc != 2'd0;
      core_event[EV_DEGENERATE]  <= fit_done_now && pass_index == 2'(LAST_PASS) && solver_degenerate != 4'd0;
      malformed_step             <= malformed_inc;
      stall_step                 <= stall;
      idle                       <= !ingest_open && bank_state[0] == BANK_FREE && bank_state[1] == BANK_FREE && out_empty;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sector_count    <= '0;
      overflow_count  <= '0;
      malformed_count <= '0;
      stall_count     <= '0;
    end else begin
      sector_count    <= sector_count + 32'(core_event[EV_SECTOR_DONE]);
      overflow_count  <= overflow_count + 32'(core_event[EV_OVERFLOW]);
      malformed_count <= malformed_count + 32'(malformed_step);
      stall_count     <= stall_count + 32'(stall_step);
    end
  end

  always_comb begin
    status.sector_count    = sector_count;
    status.overflow_count  = overflow_count;
    status.malformed_count = malformed_count;
    status.stall_count     = stall_count;
    status.solve_gap_max   = {16'd0, gap_max};
    status.idle            = idle;
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // The checks wait for the first reset, because the flops power up random.
  // Only an assertion's action writes checks_on, so it leaves no logic.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    assert (rst_n !== 1'b0) else checks_on <= 1'b1;
    if (checks_on && rst_n) begin
      assert (!(close_valid && !close_now));
      assert (!(close_now && any_full));
      assert (!(lbl_release && label_count == 2'd0));
      assert (!(solver_done && fit_phase != FIT_SOLVE));
    end
  end

endmodule
