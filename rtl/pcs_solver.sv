// ============================================================================
// pcs_solver.sv
// Shared plane solver for the four range bands
// ============================================================================

module pcs_solver
  import pcs_pkg::*;
(
  input  logic          clk,            // gated
  input  logic          rst_n,
  input  logic          start,          // pulse; sums and default_plane stable from start until done
  input  sums_t [3:0]   sums,
  input  plane_t [3:0]  default_plane,
  output logic          busy,           // 1 from the cycle after start until done
  output logic          done,           // pulse; plane and degenerate valid from done until the next start
  output plane_t [3:0]  plane,
  output logic [3:0]    degenerate
);

  // ==========================================================================
  // Pass schedule
  // ==========================================================================

  // A band enters every round of 18 cycles. Each slot of a round belongs to
  // one kind of multiplier pass: the centred sums of the band entering, the
  // Cramer products of the band one round older and the intercept of the
  // band two rounds older. The multiplier therefore never waits, and a band
  // finishes 74 cycles after it enters.

  typedef enum logic [1:0] {
    PASS_CENTRED,
    PASS_CRAMER,
    PASS_INTERCEPT
  } pass_kind_t;

  typedef struct packed {
    pass_kind_t  kind;
    logic [2:0]  pair;
  } slot_t;

  typedef struct packed {
    logic        valid;
    pass_kind_t  kind;
    logic [2:0]  pair;
    logic        second;
    logic [1:0]  band;
  } pass_tag_t;

  localparam logic [4:0] LAST_PHASE = 5'd17;
  localparam logic [2:0] LAST_ROUND = 3'd5;

  logic        issuing;
  logic [4:0]  phase;
  logic [2:0]  round;

  always_ff @(posedge clk)
    if (!rst_n) begin
      issuing <= 1'b0;
      phase   <= '0;
      round   <= '0;
    end else if (start) begin
      issuing <= 1'b1;
      phase   <= '0;
      round   <= '0;
    end else if (issuing) begin
      if (phase == LAST_PHASE) begin
        phase   <= '0;
        round   <= round + 3'd1;
        issuing <= (round != LAST_ROUND);
      end else begin
        phase <= phase + 5'd1;
      end
    end

  // Slot table of one round
  slot_t       slot;
  logic [2:0]  slot_lag;
  logic [2:0]  slot_round;
  pass_tag_t   issue_tag;

  always_comb begin
    unique case (phase)
      5'd0,  5'd1:  slot = '{PASS_CENTRED,   3'd0};   // Cxx
      5'd2,  5'd3:  slot = '{PASS_CENTRED,   3'd1};   // Cxy
      5'd4,  5'd5:  slot = '{PASS_CENTRED,   3'd2};   // Cyy
      5'd6,  5'd7:  slot = '{PASS_CRAMER,    3'd0};   // det
      5'd8,  5'd9:  slot = '{PASS_CRAMER,    3'd1};   // na
      5'd10, 5'd11: slot = '{PASS_CRAMER,    3'd2};   // nb
      5'd12, 5'd13: slot = '{PASS_CENTRED,   3'd3};   // Cxz
      5'd14, 5'd15: slot = '{PASS_CENTRED,   3'd4};   // Cyz
      default:      slot = '{PASS_INTERCEPT, 3'd0};
    endcase
  end

  assign slot_lag   = {1'b0, slot.kind};
  assign slot_round = round - slot_lag;

  assign issue_tag.valid  = issuing && (round >= slot_lag) && (slot_round < 3'd4);
  assign issue_tag.kind   = slot.kind;
  assign issue_tag.pair   = slot.pair;
  assign issue_tag.second = phase[0];
  assign issue_tag.band   = slot_round[1:0];

  // ==========================================================================
  // Operand select
  // ==========================================================================

  // Normalized centred sums, in the order cxx, cxy, cyy, cxz, cyz
  logic signed [24:0]  scaled [5];
  plane_t [3:0]        plane_q;

  sums_t               issue_sums;
  logic signed [15:0]  issue_slope_x;
  logic signed [15:0]  issue_slope_y;
  logic                issue_wide;
  logic signed [27:0]  issue_left;
  logic signed [27:0]  issue_right;
  logic signed [42:0]  issue_right_wide;
  logic signed [28:0]  issue_right_signed;

  assign issue_sums    = sums[issue_tag.band];
  assign issue_slope_x = plane_q[issue_tag.band].a;
  assign issue_slope_y = plane_q[issue_tag.band].b;

  // The first pass of a centred sum is n times a 43-bit second-order sum
  // (wide). Every second pass, and the intercept passes, subtract.
  always_comb begin
    issue_wide       = 1'b0;
    issue_left       = '0;
    issue_right      = '0;
    issue_right_wide = '0;
    unique case (issue_tag.kind)
      PASS_CENTRED:
        if (!issue_tag.second) begin
          issue_wide = 1'b1;
          issue_left = 28'(issue_sums.n);
          unique case (issue_tag.pair)
            3'd0:    issue_right_wide = issue_sums.sxx;
            3'd1:    issue_right_wide = issue_sums.sxy;
            3'd2:    issue_right_wide = issue_sums.syy;
            3'd3:    issue_right_wide = issue_sums.sxz;
            default: issue_right_wide = issue_sums.syz;
          endcase
        end else begin
          unique case (issue_tag.pair)
            3'd0, 3'd1, 3'd3: issue_left = issue_sums.sx;
            default:          issue_left = issue_sums.sy;
          endcase
          unique case (issue_tag.pair)
            3'd0:    issue_right = issue_sums.sx;
            3'd1:    issue_right = issue_sums.sy;
            3'd2:    issue_right = issue_sums.sy;
            default: issue_right = issue_sums.sz;
          endcase
        end
      PASS_CRAMER:
        if (!issue_tag.second) begin
          unique case (issue_tag.pair)
            3'd0:    issue_left = 28'(scaled[0]);
            3'd1:    issue_left = 28'(scaled[3]);
            default: issue_left = 28'(scaled[4]);
          endcase
          unique case (issue_tag.pair)
            3'd0:    issue_right = 28'(scaled[2]);
            3'd1:    issue_right = 28'(scaled[2]);
            default: issue_right = 28'(scaled[0]);
          endcase
        end else begin
          unique case (issue_tag.pair)
            3'd0:    issue_left = 28'(scaled[1]);
            3'd1:    issue_left = 28'(scaled[4]);
            default: issue_left = 28'(scaled[3]);
          endcase
          issue_right = 28'(scaled[1]);
        end
      default:
        if (!issue_tag.second) begin
          issue_left  = 28'(issue_slope_x);
          issue_right = issue_sums.sx;
        end else begin
          issue_left  = 28'(issue_slope_y);
          issue_right = issue_sums.sy;
        end
    endcase
  end

  assign issue_right_signed = (issue_tag.second || (issue_tag.kind == PASS_INTERCEPT))
                            ? -29'(issue_right)
                            : 29'(issue_right);

  // ==========================================================================
  // Multiplier
  // ==========================================================================

  // Four 15 x 15 signed pieces. A normal pass takes 28 x 29 bits as high and
  // low halves. A wide pass takes the 12-bit n times three 14-bit slices of
  // the 43-bit sum, in the same piece weights, with the cross piece unused.

  logic signed [42:0]  issue_right_value;
  logic signed [14:0]  issue_left_high;
  logic signed [14:0]  issue_right_top;
  logic        [13:0]  issue_right_middle;

  assign issue_right_value  = issue_wide ? issue_right_wide : 43'(issue_right_signed);
  assign issue_left_high    = issue_wide ? {1'b0, issue_left[13:0]} : {issue_left[27], issue_left[27:14]};
  assign issue_right_top    = issue_wide ? issue_right_value[42:28] : issue_right_value[28:14];
  assign issue_right_middle = issue_wide ? issue_right_value[27:14] : issue_right_value[13:0];

  pass_tag_t           operand_tag;
  logic                operand_wide;
  logic signed [14:0]  operand_left_high;
  logic        [13:0]  operand_left_low;
  logic signed [14:0]  operand_right_top;
  logic        [13:0]  operand_right_middle;
  logic signed [14:0]  operand_right_high;
  logic        [13:0]  operand_right_low;

  always_ff @(posedge clk)
    if (!rst_n)
      operand_tag.valid <= 1'b0;
    else
      operand_tag.valid <= issue_tag.valid && !start;

  always_ff @(posedge clk) begin
    operand_tag.kind     <= issue_tag.kind;
    operand_tag.pair     <= issue_tag.pair;
    operand_tag.second   <= issue_tag.second;
    operand_tag.band     <= issue_tag.band;
    operand_wide         <= issue_wide;
    operand_left_high    <= issue_left_high;
    operand_left_low     <= issue_left[13:0];
    operand_right_top    <= issue_right_top;
    operand_right_middle <= issue_right_middle;
    operand_right_high   <= issue_right_value[28:14];
    operand_right_low    <= issue_right_value[13:0];
  end

  // Piece operands
  logic signed [14:0]  left_low;
  logic signed [14:0]  left_cross;
  logic signed [14:0]  right_middle;
  logic signed [14:0]  right_low;

  assign left_low     = {1'b0, operand_left_low};
  assign left_cross   = operand_wide ? 15'sd0 : left_low;
  assign right_middle = {1'b0, operand_right_middle};
  assign right_low    = {1'b0, operand_right_low};

  pass_tag_t           piece_tag;
  logic signed [29:0]  piece_top;      // weight 2^28
  logic signed [29:0]  piece_middle;   // weight 2^14
  logic signed [29:0]  piece_cross;    // weight 2^14
  logic signed [29:0]  piece_low;      // weight 1

  always_ff @(posedge clk)
    if (!rst_n)
      piece_tag.valid <= 1'b0;
    else
      piece_tag.valid <= operand_tag.valid && !start;

  always_ff @(posedge clk) begin
    piece_tag.kind   <= operand_tag.kind;
    piece_tag.pair   <= operand_tag.pair;
    piece_tag.second <= operand_tag.second;
    piece_tag.band   <= operand_tag.band;
    piece_top        <= operand_left_high * operand_right_top;
    piece_middle     <= operand_left_high * right_middle;
    piece_cross      <= left_cross * operand_right_high;
    piece_low        <= left_low * right_low;
  end

  // ==========================================================================
  // Accumulator
  // ==========================================================================

  // 56 bits hold any centred sum that the input types allow, which is more
  // than the Cramer products and the intercept numerator need.

  pass_tag_t           acc_tag;
  logic signed [55:0]  acc;
  logic signed [55:0]  acc_base;
  logic signed [55:0]  acc_top;
  logic signed [55:0]  acc_middle;
  logic signed [55:0]  acc_cross;
  logic signed [55:0]  acc_low;
  logic signed [55:0]  acc_height;

  assign acc_height = 56'(sums[piece_tag.band].sz) <<< 14;
  assign acc_top    = 56'(piece_top) <<< 28;
  assign acc_middle = 56'(piece_middle) <<< 14;
  assign acc_cross  = 56'(piece_cross) <<< 14;
  assign acc_low    = 56'(piece_low);

  always_comb
    if (piece_tag.second)
      acc_base = acc;
    else if (piece_tag.kind == PASS_INTERCEPT)
      acc_base = acc_height;
    else
      acc_base = '0;

  always_ff @(posedge clk)
    if (!rst_n)
      acc_tag.valid <= 1'b0;
    else
      acc_tag.valid <= piece_tag.valid && !start;

  always_ff @(posedge clk) begin
    acc_tag.kind   <= piece_tag.kind;
    acc_tag.pair   <= piece_tag.pair;
    acc_tag.second <= piece_tag.second;
    acc_tag.band   <= piece_tag.band;
    acc            <= acc_base + acc_top + acc_middle + acc_cross + acc_low;
  end

  // ==========================================================================
  // Result routing
  // ==========================================================================

  logic                result_valid;
  logic                result_centred;
  logic                result_det;
  logic                result_slope_x;
  logic                result_slope_y;
  logic                result_intercept;
  logic [54:0]         acc_magnitude;

  assign result_valid     = acc_tag.valid && acc_tag.second;
  assign result_centred   = result_valid && (acc_tag.kind == PASS_CENTRED);
  assign result_det       = result_valid && (acc_tag.kind == PASS_CRAMER) && (acc_tag.pair == 3'd0);
  assign result_slope_x   = result_valid && (acc_tag.kind == PASS_CRAMER) && (acc_tag.pair == 3'd1);
  assign result_slope_y   = result_valid && (acc_tag.kind == PASS_CRAMER) && (acc_tag.pair == 3'd2);
  assign result_intercept = result_valid && (acc_tag.kind == PASS_INTERCEPT);
  assign acc_magnitude    = 55'(acc[55] ? -acc : acc);

  // ==========================================================================
  // Block normalization
  // ==========================================================================

  // The shift follows the largest bit length, so it is kept as a running
  // maximum while the centred sums arrive.

  logic signed [55:0]  centred [5];
  logic [5:0]          acc_length;
  logic [4:0]          acc_shift;
  logic [4:0]          norm_shift;
  logic                normalize;

  // Bit length
  always_comb begin
    acc_length = '0;
    for (int i = 0; i < 55; i++)
      if (acc_magnitude[i])
        acc_length = 6'(i + 1);
  end

  assign acc_shift = (acc_length > 6'd24) ? 5'(acc_length - 6'd24) : 5'd0;

  always_ff @(posedge clk)
    if (result_centred) begin
      centred[acc_tag.pair] <= acc;
      if ((acc_tag.pair == 3'd0) || (acc_shift > norm_shift))
        norm_shift <= acc_shift;
    end

  always_ff @(posedge clk)
    if (!rst_n)
      normalize <= 1'b0;
    else
      normalize <= result_centred && (acc_tag.pair == 3'd4);

  always_ff @(posedge clk)
    if (normalize)
      for (int i = 0; i < 5; i++)
        scaled[i] <= 25'(centred[i] >>> norm_shift);

  // ==========================================================================
  // Dividers
  // ==========================================================================

  logic [48:0]         det;
  logic [1:0]          slope_x_band;
  logic [1:0]          slope_y_band;
  logic [1:0]          intercept_band;

  always_ff @(posedge clk) begin
    if (result_det)
      det <= acc[48:0];
    if (result_slope_x)
      slope_x_band <= acc_tag.band;
    if (result_slope_y)
      slope_y_band <= acc_tag.band;
    if (result_intercept)
      intercept_band <= acc_tag.band;
  end

  logic                slope_x_done;
  logic signed [15:0]  slope_x;
  logic                slope_x_overflow;
  logic                slope_y_done;
  logic signed [15:0]  slope_y;
  logic                slope_y_overflow;
  logic                intercept_done;
  logic signed [15:0]  intercept;
  logic                intercept_overflow;

  // a = trunc(na * 2^14 / det)
  pcs_solver_div #(
    .NUMERATOR_WIDTH (63),
    .DIVISOR_WIDTH   (49)
  ) u_div_a (
    .clk       (clk),
    .rst_n     (rst_n),
    .cancel    (start),
    .start     (result_slope_x),
    .numerator ({acc_magnitude[48:0], 14'd0}),
    .negative  (acc[55]),
    .divisor   (det),
    .done      (slope_x_done),
    .quotient  (slope_x),
    .overflow  (slope_x_overflow)
  );

  // b = trunc(nb * 2^14 / det)
  pcs_solver_div #(
    .NUMERATOR_WIDTH (63),
    .DIVISOR_WIDTH   (49)
  ) u_div_b (
    .clk       (clk),
    .rst_n     (rst_n),
    .cancel    (start),
    .start     (result_slope_y),
    .numerator ({acc_magnitude[48:0], 14'd0}),
    .negative  (acc[55]),
    .divisor   (det),
    .done      (slope_y_done),
    .quotient  (slope_y),
    .overflow  (slope_y_overflow)
  );

  // c = trunc(numerator / (n * 2^14)), with the 2^14 taken off the numerator
  // first, which gives the same quotient.
  pcs_solver_div #(
    .NUMERATOR_WIDTH (30),
    .DIVISOR_WIDTH   (12)
  ) u_div_c (
    .clk       (clk),
    .rst_n     (rst_n),
    .cancel    (start),
    .start     (result_intercept),
    .numerator (acc_magnitude[43:14]),
    .negative  (acc[55]),
    .divisor   (sums[acc_tag.band].n),
    .done      (intercept_done),
    .quotient  (intercept),
    .overflow  (intercept_overflow)
  );

  // ==========================================================================
  // Degenerate test and results
  // ==========================================================================

  // A band is rejected here for det < 0. det = 0 needs no test of its own,
  // because both slope dividers overflow on a zero divisor.
  logic [3:0]          rejected;
  logic                band_degenerate;

  always_ff @(posedge clk)
    for (int i = 0; i < 4; i++)
      if (result_det && (acc_tag.band == 2'(i)))
        rejected[i] <= acc[55];
      else if ((slope_x_done && (slope_x_band == 2'(i)) && slope_x_overflow) ||
               (slope_y_done && (slope_y_band == 2'(i)) && slope_y_overflow))
        rejected[i] <= 1'b1;

  assign band_degenerate = rejected[intercept_band]
                        || intercept_overflow
                        || (sums[intercept_band].n < 12'd3);

  always_ff @(posedge clk) begin
    if (slope_x_done)
      plane_q[slope_x_band].a <= slope_x;
    if (slope_y_done)
      plane_q[slope_y_band].b <= slope_y;
    if (intercept_done) begin
      if (band_degenerate)
        plane_q[intercept_band] <= default_plane[intercept_band];
      else
        plane_q[intercept_band].c <= intercept;
    end
  end

  always_ff @(posedge clk)
    if (!rst_n)
      degenerate <= '0;
    else if (intercept_done)
      degenerate[intercept_band] <= band_degenerate;

  assign plane = plane_q;

  // ==========================================================================
  // Handshake
  // ==========================================================================

  always_ff @(posedge clk)
    if (!rst_n) begin
      busy <= 1'b0;
      done <= 1'b0;
    end else begin
      done <= intercept_done && (intercept_band == 2'd3) && !start;
      if (start)
        busy <= 1'b1;
      else if (done)
        busy <= 1'b0;
    end

endmodule
