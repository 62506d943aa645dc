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

  typedef struct packed {
    logic        last;
    logic [14:0] user;
    logic [31:0] data;
  } beat_t;

  typedef enum logic [2:0] {
    IDLE,
    RUN,
    FILL,
    CLOSE,
    DRAIN
  } frame_state_t;

  // Ring-word operation, one a cycle at most
  typedef struct packed {
    logic       live;
    logic       hold;
    logic       write;
    logic       keep_low;
    logic       last;
    logic [9:0] word;
  } op_t;

  // Assertions wait for the first reset, because the flops power up random.
  // Only an assertion's action writes checks_on, so it leaves no logic.
  bit checks_on = 1'b0;

  always_ff @(posedge clk)
    assert (rst_n !== 1'b0) else checks_on <= 1'b1;

  // ==========================================================================
  // Input buffer
  // ==========================================================================

  // Two entries, because pts_tready is a register and the beat in the head
  // can stall the cycle after the port has already taken the next one.
  beat_t        incoming;
  beat_t        head;
  beat_t        spare;
  logic [1:0]   count;
  logic [1:0]   count_next;
  logic         head_valid;
  logic         accept;
  logic         pop;

  assign incoming   = '{last: pts_tlast, user: pts_tuser, data: pts_tdata};
  assign accept     = pts_tvalid && pts_tready;
  assign count_next = count + 2'(accept) - 2'(pop);
  assign head_valid = count != 2'd0;

  always_ff @(posedge clk)
    if (!rst_n)
      count <= 2'd0;
    else
      count <= count_next;

  a_buffer_bound: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    count != 2'd3 && !(accept && count == 2'd2));

  always_ff @(posedge clk) begin
    if (count == 2'd0 || (pop && count == 2'd1))
      head <= incoming;
    else if (pop)
      head <= spare;
    if (count != 2'd2)
      spare <= incoming;
  end

  // Head fields
  logic [15:0]  head_range;
  logic [6:0]   head_ring;
  logic         head_return;
  logic [7:0]   head_intensity;
  logic [11:0]  head_column;
  logic [2:0]   head_sensor;
  logic [10:0]  head_place;

  assign head_range     = head.data[15:0];
  assign head_ring      = head.data[22:16];
  assign head_return    = head.data[23];
  assign head_intensity = head.data[31:24];
  assign head_column    = head.user[11:0];
  assign head_sensor    = head.user[14:12];
  assign head_place     = {head_column[2:0], head_ring, head_return};

  // ==========================================================================
  // Table commands
  // ==========================================================================

  // A command holds the framing for its one table cycle (tbl_go). tbl_req
  // may stay high for a few cycles after tbl_done, so the next command is
  // armed only once tbl_req has been seen low.
  logic         tbl_go;
  logic         tbl_go_next;
  logic         tbl_armed;
  logic         tbl_azim;

  assign tbl_go_next = tbl_req && tbl_armed;

  always_ff @(posedge clk)
    if (!rst_n) begin
      tbl_go    <= 1'b0;
      tbl_armed <= 1'b1;
      tbl_done  <= 1'b0;
    end else begin
      tbl_go    <= tbl_go_next;
      tbl_armed <= !tbl_go_next && (tbl_armed || !tbl_req);
      tbl_done  <= tbl_go;
    end

  always_ff @(posedge clk)
    if (tbl_go)
      tbl_azim <= tbl_sel;

  // ==========================================================================
  // Sector framing
  // ==========================================================================

  frame_state_t state;
  frame_state_t state_next;
  logic [2:0]   open_sensor;
  logic [8:0]   open_sector;
  logic [11:0]  expected;
  logic [11:0]  expected_next;
  logic         low_pending;
  logic         low_pending_next;
  logic [10:0]  fill_word;
  logic [10:0]  fill_word_next;
  logic [10:0]  fill_stop;
  logic [10:0]  fill_stop_next;
  logic         fill_close;
  logic         fill_close_next;
  logic [11:0]  filled_count;
  logic [15:0]  dropped_count;
  logic [1:0]   filled_inc;
  logic         dropped_inc;
  logic         seed_held;
  logic         ready_next;
  logic         start;
  op_t          issue;

  // Place comparisons
  logic         other_sector;
  logic         behind;
  logic         same_word;
  logic [10:0]  column_end;
  logic [10:0]  after_beat;
  logic         low_intensity;

  assign other_sector  = head_sensor != open_sensor || head_column[11:3] != open_sector;
  assign behind        = {1'b0, head_place} < expected;
  assign same_word     = {1'b0, head_place[10:1]} == expected[11:1];
  assign column_end    = {4'(head_column[2:0]) + 4'd1, 7'd0};
  assign after_beat    = 11'(head_place[10:1]) + 11'(head_return);
  assign low_intensity = head_intensity < fill_cfg.intensity_min;

  assign open_req = state == IDLE && head_valid && !seed_held;
  assign start    = open_req && open_grant;

  always_comb begin
    state_next       = state;
    expected_next    = expected;
    low_pending_next = low_pending;
    fill_word_next   = fill_word;
    fill_stop_next   = fill_stop;
    fill_close_next  = fill_close;
    pop              = 1'b0;
    issue            = '0;
    filled_inc       = 2'd0;
    dropped_inc      = 1'b0;

    unique case (state)
      IDLE: begin
        if (start) begin
          state_next       = RUN;
          expected_next    = 12'd0;
          low_pending_next = 1'b0;
        end
      end

      RUN: begin
        if (head_valid && !tbl_go) begin
          if (other_sector) begin
            fill_word_next  = expected[11:1];
            fill_stop_next  = 11'd1024;
            fill_close_next = 1'b1;
            state_next      = expected[11] ? CLOSE : FILL;
          end else if (behind) begin
            pop         = 1'b1;
            dropped_inc = 1'b1;
          end else if (!same_word) begin
            fill_word_next  = expected[11:1];
            fill_stop_next  = {1'b0, head_place[10:1]};
            fill_close_next = 1'b0;
            state_next      = FILL;
          end else begin
            pop              = 1'b1;
            issue.live       = !low_intensity && head_range != 16'd0;
            issue.hold       = !head_return;
            issue.write      = head_return;
            issue.keep_low   = low_pending;
            issue.word       = head_place[10:1];
            filled_inc       = {1'b0, head_return && !low_pending};
            expected_next    = {1'b0, head_place} + 12'd1;
            low_pending_next = !head_return;
            if (head.last) begin
              fill_word_next  = after_beat;
              fill_stop_next  = column_end;
              fill_close_next = column_end[10];
              if (after_beat != column_end)
                state_next = FILL;
              else if (column_end[10])
                state_next = CLOSE;
            end
          end
        end
      end

      FILL: begin
        if (!tbl_go) begin
          issue.write      = 1'b1;
          issue.keep_low   = low_pending;
          issue.word       = fill_word[9:0];
          filled_inc       = low_pending ? 2'd1 : 2'd2;
          low_pending_next = 1'b0;
          fill_word_next   = fill_word + 11'd1;
          expected_next    = {fill_word_next, 1'b0};
          if (fill_word_next == fill_stop)
            state_next = fill_close ? CLOSE : RUN;
        end
      end

      CLOSE: begin
        if (!tbl_go) begin
          issue.last = 1'b1;
          state_next = DRAIN;
        end
      end

      DRAIN: begin
        if (close_valid)
          state_next = IDLE;
      end

      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Ready for the next cycle
  assign ready_next = enable && !tbl_go_next && state_next != FILL &&
                      (count_next == 2'd0 || (count_next == 2'd1 && state_next == RUN));

  always_ff @(posedge clk)
    if (!rst_n) begin
      state         <= IDLE;
      pts_tready    <= 1'b0;
      stall         <= 1'b0;
      malformed_inc <= 2'd0;
    end else begin
      state         <= state_next;
      pts_tready    <= ready_next;
      stall         <= pts_tvalid && !pts_tready;
      malformed_inc <= filled_inc + 2'(dropped_inc);
    end

  always_ff @(posedge clk) begin
    expected    <= expected_next;
    low_pending <= low_pending_next;
    fill_word   <= fill_word_next;
    fill_stop   <= fill_stop_next;
    fill_close  <= fill_close_next;
  end

  // Sector identity and counts
  always_ff @(posedge clk)
    if (start) begin
      open_sensor   <= head_sensor;
      open_sector   <= head_column[11:3];
      filled_count  <= 12'd0;
      dropped_count <= 16'd0;
    end else begin
      filled_count <= filled_count + 12'(filled_inc);
      if (dropped_inc && dropped_count != 16'hffff)
        dropped_count <= dropped_count + 16'd1;
    end

  assign close_info = '{
    dropped: dropped_count,
    filled:  16'(filled_count),
    sector:  open_sector,
    sensor:  open_sensor
  };

  assign open = state != IDLE || head_valid;

  a_write_in_sector: assert property (@(posedge clk) disable iff (!checks_on || rst_n !== 1'b1)
    !buf_we || state != IDLE);

  // Plane, threshold and enable fields belong to the fit and label passes
  /* verilator lint_off UNUSEDSIGNAL */
  logic [256:0]   unused_cfg;
  assign unused_cfg = {fill_cfg.default_plane, fill_cfg.merge_thresh, fill_cfg.run_break,
                       fill_cfg.ground_thresh, fill_cfg.resid_thresh, fill_cfg.enable};
  /* verilator lint_on UNUSEDSIGNAL */

  // ==========================================================================
  // Table lookup
  // ==========================================================================

  logic         beat_read;
  logic         elev_ce;
  logic         elev_we;
  logic [7:0]   elev_addr;
  logic [127:0] elev_rdata;
  logic         azim_ce;
  logic         azim_we;
  logic [7:0]   azim_addr;
  logic [127:0] azim_rdata;

  // Speculative read for the head beat
  assign beat_read = head_valid && state == RUN;
  assign elev_ce   = tbl_go ? !tbl_sel : beat_read;
  assign elev_we   = tbl_go && tbl_write && !tbl_sel;
  assign elev_addr = tbl_go ? tbl_word : {head_sensor, head_ring[6:2]};
  assign azim_ce   = tbl_go ? tbl_sel : beat_read;
  assign azim_we   = tbl_go && tbl_write && tbl_sel;
  assign azim_addr = tbl_go ? tbl_word : head_column[9:2];

  // Each table is clocked only in cycles that read or write it. The
  // layout's scan step ties the test enable to scan_en, as for the gates
  // that synthesis infers.
  logic         elev_clk;
  logic         azim_clk;

  pcs_clock_gate u_elev_gate (
    .clk     (clk),
    .en      (elev_ce),
    .test_en (1'b0),
    .gclk    (elev_clk)
  );

  pcs_clock_gate u_azim_gate (
    .clk     (clk),
    .en      (azim_ce),
    .test_en (1'b0),
    .gclk    (azim_clk)
  );

  pcs_sram_256x128 u_elev_table (
    .clk   (elev_clk),
    .ce    (elev_ce),
    .we    (elev_we),
    .addr  (elev_addr),
    .wdata (tbl_wdata),
    .rdata (elev_rdata)
  );

  pcs_sram_256x128 u_azim_table (
    .clk   (azim_clk),
    .ce    (azim_ce),
    .we    (azim_we),
    .addr  (azim_addr),
    .wdata (tbl_wdata),
    .rdata (azim_rdata)
  );

  assign tbl_rdata = tbl_azim ? azim_rdata : elev_rdata;

  // ==========================================================================
  // Conversion pipeline
  // ==========================================================================

  function automatic logic signed [15:0] saturate(input logic signed [17:0] value);
    if (value > 18'sd32767)
      return 16'sh7fff;
    else if (value < -18'sd32768)
      return 16'sh8000;
    else
      return value[15:0];
  endfunction

  // Table words
  op_t                lookup_op;
  logic [15:0]        lookup_range;
  logic [1:0]         lookup_ring;
  logic [1:0]         lookup_step;
  logic [1:0]         lookup_quadrant;
  logic [2:0]         lookup_sensor;
  logic [31:0]        elev_entry;
  logic [31:0]        azim_entry;
  logic [1:0]         lookup_band;

  always_ff @(posedge clk)
    if (!rst_n)
      lookup_op <= '0;
    else
      lookup_op <= issue;

  always_ff @(posedge clk) begin
    lookup_range    <= low_intensity ? 16'd0 : head_range;
    lookup_ring     <= head_ring[1:0];
    lookup_step     <= head_column[1:0];
    lookup_quadrant <= head_column[11:10];
    lookup_sensor   <= head_sensor;
  end

  assign elev_entry = elev_rdata[32*lookup_ring +: 32];
  assign azim_entry = azim_rdata[32*lookup_step +: 32];

  always_comb
    if (lookup_range < fill_cfg.band_edge[0])
      lookup_band = 2'd0;
    else if (lookup_range < fill_cfg.band_edge[1])
      lookup_band = 2'd1;
    else if (lookup_range < fill_cfg.band_edge[2])
      lookup_band = 2'd2;
    else
      lookup_band = 2'd3;

  // Elevation entries
  op_t                elev_op;
  logic [15:0]        elev_range;
  logic [1:0]         elev_band;
  logic [1:0]         elev_quadrant;
  logic [2:0]         elev_sensor;
  logic signed [15:0] elev_cos;
  logic signed [15:0] elev_sin;
  logic signed [15:0] elev_azim_cos;
  logic signed [15:0] elev_azim_sin;
  logic signed [16:0] elev_r;

  always_ff @(posedge clk)
    if (!rst_n)
      elev_op <= '0;
    else
      elev_op <= lookup_op;

  always_ff @(posedge clk) begin
    elev_range    <= lookup_range;
    elev_band     <= lookup_band;
    elev_quadrant <= lookup_quadrant;
    elev_sensor   <= lookup_sensor;
    elev_cos      <= elev_entry[15:0];
    elev_sin      <= elev_entry[31:16];
    elev_azim_cos <= azim_entry[15:0];
    elev_azim_sin <= azim_entry[31:16];
  end

  assign elev_r = {1'b0, elev_range};

  // Elevation partial products
  op_t                tilt_op;
  logic [15:0]        tilt_range;
  logic [1:0]         tilt_band;
  logic [1:0]         tilt_quadrant;
  logic [2:0]         tilt_sensor;
  logic signed [15:0] tilt_azim_cos;
  logic signed [15:0] tilt_azim_sin;
  logic signed [24:0] tilt_rxy_low;
  logic signed [23:0] tilt_rxy_high;
  logic signed [24:0] tilt_rz_low;
  logic signed [23:0] tilt_rz_high;

  // Products are exact in 32 bits, and >>> 15 drops their low bits
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [31:0] rxy_product;
  logic signed [31:0] rz_product;
  logic signed [31:0] u_product;
  logic signed [31:0] v_product;
  /* verilator lint_on UNUSEDSIGNAL */

  always_ff @(posedge clk)
    if (!rst_n)
      tilt_op <= '0;
    else
      tilt_op <= elev_op;

  // Each 16 x 16 product is split at the low byte of its table value, as
  // value[15:8] * 256 plus value[7:0], and the halves are added a stage
  // later to keep the multipliers well inside the cycle.
  always_ff @(posedge clk) begin
    tilt_range    <= elev_range;
    tilt_band     <= elev_band;
    tilt_quadrant <= elev_quadrant;
    tilt_sensor   <= elev_sensor;
    tilt_azim_cos <= elev_azim_cos;
    tilt_azim_sin <= elev_azim_sin;
    tilt_rxy_low  <= elev_r * $signed({1'b0, elev_cos[7:0]});
    tilt_rxy_high <= elev_r * $signed(elev_cos[15:8]);
    tilt_rz_low   <= elev_r * $signed({1'b0, elev_sin[7:0]});
    tilt_rz_high  <= elev_r * $signed(elev_sin[15:8]);
  end

  assign rxy_product = 32'(tilt_rxy_low) + (32'(tilt_rxy_high) <<< 8);
  assign rz_product  = 32'(tilt_rz_low) + (32'(tilt_rz_high) <<< 8);

  // Shifted elevation products and z offset
  op_t                azim_op;
  logic [15:0]        azim_range;
  logic [1:0]         azim_band;
  logic [1:0]         azim_quadrant;
  logic [2:0]         azim_sensor;
  logic signed [15:0] azim_cos;
  logic signed [15:0] azim_sin;
  logic signed [16:0] azim_rxy;
  logic signed [16:0] azim_rz;
  logic signed [17:0] azim_z;

  always_ff @(posedge clk)
    if (!rst_n)
      azim_op <= '0;
    else
      azim_op <= tilt_op;

  // rxy and rz lie within +-65,535, so bits [31:15] hold the shifted products
  always_ff @(posedge clk) begin
    azim_range    <= tilt_range;
    azim_band     <= tilt_band;
    azim_quadrant <= tilt_quadrant;
    azim_sensor   <= tilt_sensor;
    azim_cos      <= tilt_azim_cos;
    azim_sin      <= tilt_azim_sin;
    azim_rxy      <= rxy_product[31:15];
    azim_rz       <= rz_product[31:15];
  end

  assign azim_z = 18'(azim_rz) + 18'(signed'(fill_cfg.mount_height[azim_sensor]));

  // Azimuth partial products. These split rxy rather than the table value,
  // so each bit of rxy feeds two multipliers instead of four.
  op_t                turn_op;
  logic [15:0]        turn_range;
  logic [1:0]         turn_band;
  logic [1:0]         turn_quadrant;
  logic signed [17:0] turn_z;
  logic signed [23:0] turn_u_low;
  logic signed [24:0] turn_u_high;
  logic signed [23:0] turn_v_low;
  logic signed [24:0] turn_v_high;

  always_ff @(posedge clk)
    if (!rst_n)
      turn_op <= '0;
    else
      turn_op <= azim_op;

  always_ff @(posedge clk) begin
    turn_range    <= azim_range;
    turn_band     <= azim_band;
    turn_quadrant <= azim_quadrant;
    turn_z        <= azim_z;
    turn_u_low    <= azim_cos * $signed({1'b0, azim_rxy[7:0]});
    turn_u_high   <= azim_cos * $signed(azim_rxy[16:8]);
    turn_v_low    <= azim_sin * $signed({1'b0, azim_rxy[7:0]});
    turn_v_high   <= azim_sin * $signed(azim_rxy[16:8]);
  end

  assign u_product = 32'(turn_u_low) + (32'(turn_u_high) <<< 8);
  assign v_product = 32'(turn_v_low) + (32'(turn_v_high) <<< 8);

  // Quadrant rotation and saturation
  op_t                rotate_op;
  logic [15:0]        rotate_range;
  logic [1:0]         rotate_band;
  logic [1:0]         rotate_quadrant;
  logic signed [16:0] rotate_u;
  logic signed [16:0] rotate_v;
  logic signed [17:0] rotate_z;
  logic signed [17:0] rotate_x_wide;
  logic signed [17:0] rotate_y_wide;

  always_ff @(posedge clk)
    if (!rst_n)
      rotate_op <= '0;
    else
      rotate_op <= turn_op;

  always_ff @(posedge clk) begin
    rotate_range    <= turn_range;
    rotate_band     <= turn_band;
    rotate_quadrant <= turn_quadrant;
    rotate_u        <= u_product[31:15];
    rotate_v        <= v_product[31:15];
    rotate_z        <= turn_z;
  end

  always_comb
    unique case (rotate_quadrant)
      2'd0: begin
        rotate_x_wide = 18'(rotate_u);
        rotate_y_wide = 18'(rotate_v);
      end
      2'd1: begin
        rotate_x_wide = -18'(rotate_v);
        rotate_y_wide = 18'(rotate_u);
      end
      2'd2: begin
        rotate_x_wide = -18'(rotate_u);
        rotate_y_wide = -18'(rotate_v);
      end
      default: begin
        rotate_x_wide = 18'(rotate_v);
        rotate_y_wide = -18'(rotate_u);
      end
    endcase

  // Ring word, seed test and second-order products
  op_t                product_op;
  logic [1:0]         product_band;
  logic signed [15:0] product_x;
  logic signed [15:0] product_y;
  logic signed [15:0] product_z;
  logic [15:0]        product_range;
  logic [63:0]        product_point;
  logic [63:0]        held_point;
  logic               product_seed;

  always_ff @(posedge clk)
    if (!rst_n)
      product_op <= '0;
    else
      product_op <= rotate_op;

  always_ff @(posedge clk) begin
    product_band  <= rotate_band;
    product_x     <= rotate_op.live ? saturate(rotate_x_wide) : 16'sd0;
    product_y     <= rotate_op.live ? saturate(rotate_y_wide) : 16'sd0;
    product_z     <= rotate_op.live ? saturate(rotate_z) : 16'sd0;
    product_range <= rotate_op.live ? rotate_range : 16'd0;
  end

  assign product_point = {product_range, product_z, product_y, product_x};
  assign product_seed  = product_op.live && product_z < signed'(fill_cfg.seed_height[product_band]);

  always_ff @(posedge clk)
    if (product_op.hold)
      held_point <= product_point;

  always_ff @(posedge clk)
    if (!rst_n)
      buf_we <= 1'b0;
    else
      buf_we <= product_op.write;

  always_ff @(posedge clk)
    if (product_op.write) begin
      {buf_macro, buf_addr} <= product_op.word;
      buf_wdata             <= {product_point, product_op.keep_low ? held_point : 64'd0};
    end

  // Seed partial products, each split at the low byte of one factor. x z is
  // split on x, so that x and y each feed six multipliers.
  logic               square_add;
  logic               square_last;
  logic [1:0]         square_band;
  logic signed [15:0] square_x;
  logic signed [15:0] square_y;
  logic signed [15:0] square_z;
  logic signed [23:0] square_xx_low;
  logic signed [23:0] square_xx_high;
  logic signed [23:0] square_xy_low;
  logic signed [23:0] square_xy_high;
  logic signed [23:0] square_yy_low;
  logic signed [23:0] square_yy_high;
  logic signed [23:0] square_xz_low;
  logic signed [23:0] square_xz_high;
  logic signed [23:0] square_yz_low;
  logic signed [23:0] square_yz_high;

  always_ff @(posedge clk)
    if (!rst_n) begin
      square_add  <= 1'b0;
      square_last <= 1'b0;
    end else begin
      square_add  <= product_seed;
      square_last <= product_op.last;
    end

  always_ff @(posedge clk)
    if (product_seed) begin
      square_band    <= product_band;
      square_x       <= product_x;
      square_y       <= product_y;
      square_z       <= product_z;
      square_xx_low  <= product_x * $signed({1'b0, product_x[7:0]});
      square_xx_high <= product_x * $signed(product_x[15:8]);
      square_xy_low  <= product_x * $signed({1'b0, product_y[7:0]});
      square_xy_high <= product_x * $signed(product_y[15:8]);
      square_yy_low  <= product_y * $signed({1'b0, product_y[7:0]});
      square_yy_high <= product_y * $signed(product_y[15:8]);
      square_xz_low  <= product_z * $signed({1'b0, product_x[7:0]});
      square_xz_high <= product_z * $signed(product_x[15:8]);
      square_yz_low  <= product_y * $signed({1'b0, product_z[7:0]});
      square_yz_high <= product_y * $signed(product_z[15:8]);
    end

  // Seed products
  logic               accum_add;
  logic               accum_last;
  logic [1:0]         accum_band;
  logic signed [15:0] accum_x;
  logic signed [15:0] accum_y;
  logic signed [15:0] accum_z;
  logic signed [31:0] accum_xx;
  logic signed [31:0] accum_xy;
  logic signed [31:0] accum_yy;
  logic signed [31:0] accum_xz;
  logic signed [31:0] accum_yz;
  sums_t              band_sums;
  sums_t              band_next;

  always_ff @(posedge clk)
    if (!rst_n) begin
      accum_add   <= 1'b0;
      accum_last  <= 1'b0;
      close_valid <= 1'b0;
    end else begin
      accum_add   <= square_add;
      accum_last  <= square_last;
      close_valid <= accum_last;
    end

  always_ff @(posedge clk)
    if (square_add) begin
      accum_band <= square_band;
      accum_x    <= square_x;
      accum_y    <= square_y;
      accum_z    <= square_z;
      accum_xx   <= 32'(square_xx_low) + (32'(square_xx_high) <<< 8);
      accum_xy   <= 32'(square_xy_low) + (32'(square_xy_high) <<< 8);
      accum_yy   <= 32'(square_yy_low) + (32'(square_yy_high) <<< 8);
      accum_xz   <= 32'(square_xz_low) + (32'(square_xz_high) <<< 8);
      accum_yz   <= 32'(square_yz_low) + (32'(square_yz_high) <<< 8);
    end

  // Shared adders for the four bands
  assign band_sums     = seed_sums[accum_band];
  assign band_next.n   = band_sums.n + 12'd1;
  assign band_next.sx  = band_sums.sx + 28'(accum_x);
  assign band_next.sy  = band_sums.sy + 28'(accum_y);
  assign band_next.sz  = band_sums.sz + 28'(accum_z);
  assign band_next.sxx = band_sums.sxx + 43'(accum_xx);
  assign band_next.sxy = band_sums.sxy + 43'(accum_xy);
  assign band_next.syy = band_sums.syy + 43'(accum_yy);
  assign band_next.sxz = band_sums.sxz + 43'(accum_xz);
  assign band_next.syz = band_sums.syz + 43'(accum_yz);

  always_ff @(posedge clk)
    if (start)
      seed_sums <= '0;
    else if (accum_add)
      seed_sums[accum_band] <= band_next;

  // Held from close_valid to seed_taken
  always_ff @(posedge clk)
    if (!rst_n)
      seed_held <= 1'b0;
    else
      seed_held <= (seed_held || close_valid) && !seed_taken;

endmodule
