// ============================================================================
// pcs_fit_lane.sv
// Residual test and band sums of one fit lane
// ============================================================================

module pcs_fit_lane
  import pcs_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                clear,
  input  logic                word_valid,
  input  logic [127:0]        word,
  input  logic [2:0][15:0]    band_edge,
  input  logic [15:0]         resid_thresh,
  input  plane_t [3:0]        plane,
  output sums_t [3:0]         sums,
  output logic                busy
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                     valid_1;
  logic [127:0]             word_1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_1 <= 1'b0;
    end else begin
      valid_1 <= word_valid;
    end
  end

  always_ff @(posedge clk) begin
    word_1 <= word;
  end

  // ==========================================================================
  // Band select
  // ==========================================================================

  logic                     valid_2;
  logic [1:0]               present_2;
  logic [1:0][1:0]          band_2;
  logic signed [15:0]       x_2 [2];
  logic signed [15:0]       y_2 [2];
  logic signed [15:0]       z_2 [2];
  logic signed [15:0]       a_2 [2];
  logic signed [15:0]       b_2 [2];
  logic signed [15:0]       c_2 [2];
  logic [1:0][1:0]          band_1;

  // Edges are tested from band 0 up, so unordered edges leave a band empty
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (word_1[64*p+48 +: 16] < band_edge[0]) begin
        band_1[p] = 2'd0;
      end else if (word_1[64*p+48 +: 16] < band_edge[1]) begin
        band_1[p] = 2'd1;
      end else if (word_1[64*p+48 +: 16] < band_edge[2]) begin
        band_1[p] = 2'd2;
      end else begin
        band_1[p] = 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_2 <= 1'b0;
    end else begin
      valid_2 <= valid_1;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      present_2[p] <= word_1[64*p+48 +: 16] != 16'd0;
      band_2[p]    <= band_1[p];
      x_2[p]       <= word_1[64*p    +: 16];
      y_2[p]       <= word_1[64*p+16 +: 16];
      z_2[p]       <= word_1[64*p+32 +: 16];
      a_2[p]       <= plane[band_1[p]].a;
      b_2[p]       <= plane[band_1[p]].b;
      c_2[p]       <= plane[band_1[p]].c;
    end
  end

  // ==========================================================================
  // Plane products and residual window
  // ==========================================================================

  // The test |(z - c) - q| <= thresh becomes lower <= q <= upper, with
  // q = (a*x + b*y) >>> 14, so the next stage needs one add and two compares.
  logic                     valid_3;
  logic [1:0]               present_3;
  logic [1:0][1:0]          band_3;
  logic signed [15:0]       x_3 [2];
  logic signed [15:0]       y_3 [2];
  logic signed [15:0]       z_3 [2];
  logic signed [31:0]       ax_3 [2];
  logic signed [31:0]       by_3 [2];
  logic signed [18:0]       lower_3 [2];
  logic signed [18:0]       upper_3 [2];
  logic signed [18:0]       thresh;

  assign thresh = {3'b000, resid_thresh};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_3 <= 1'b0;
    end else begin
      valid_3 <= valid_2;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      present_3[p] <= present_2[p];
      band_3[p]    <= band_2[p];
      x_3[p]       <= x_2[p];
      y_3[p]       <= y_2[p];
      z_3[p]       <= z_2[p];
      ax_3[p]      <= a_2[p] * x_2[p];
      by_3[p]      <= b_2[p] * y_2[p];
      lower_3[p]   <= 19'(z_2[p]) - 19'(c_2[p]) - thresh;
      upper_3[p]   <= 19'(z_2[p]) - 19'(c_2[p]) + thresh;
    end
  end

  // ==========================================================================
  // Residual test and sum products
  // ==========================================================================

  logic                     valid_4;
  logic [1:0]               taken_4;
  logic [1:0][1:0]          band_4;
  logic signed [15:0]       x_4 [2];
  logic signed [15:0]       y_4 [2];
  logic signed [15:0]       z_4 [2];
  logic signed [31:0]       xx_4 [2];
  logic signed [31:0]       xy_4 [2];
  logic signed [31:0]       yy_4 [2];
  logic signed [31:0]       xz_4 [2];
  logic signed [31:0]       yz_4 [2];
  logic signed [32:0]       plane_sum_3 [2];
  logic signed [18:0]       plane_z_3 [2];

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      plane_sum_3[p] = 33'(ax_3[p]) + 33'(by_3[p]);
      plane_z_3[p]   = plane_sum_3[p][32:14];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_4 <= 1'b0;
    end else begin
      valid_4 <= valid_3;
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      taken_4[p] <= present_3[p] && plane_z_3[p] >= lower_3[p] && plane_z_3[p] <= upper_3[p];
      band_4[p]  <= band_3[p];
      x_4[p]     <= x_3[p];
      y_4[p]     <= y_3[p];
      z_4[p]     <= z_3[p];
      xx_4[p]    <= x_3[p] * x_3[p];
      xy_4[p]    <= x_3[p] * y_3[p];
      yy_4[p]    <= y_3[p] * y_3[p];
      xz_4[p]    <= x_3[p] * z_3[p];
      yz_4[p]    <= y_3[p] * z_3[p];
    end
  end

  // ==========================================================================
  // Band sums
  // ==========================================================================

  // Both points of a word may fall into one band, so every band adds two
  // terms a cycle. Reset and clear share one path to zero.
  logic [3:0][1:0] select_4;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int p = 0; p < 2; p++) begin
        select_4[b][p] = valid_4 && taken_4[p] && band_4[p] == 2'(b);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (!rst_n || clear) begin
        sums[b] <= '0;
      end else begin
        sums[b].n   <= sums[b].n   + 12'(select_4[b][0]) + 12'(select_4[b][1]);
        sums[b].sx  <= sums[b].sx  + (select_4[b][0] ? 28'(x_4[0])  : 28'sd0) + (select_4[b][1] ? 28'(x_4[1])  : 28'sd0);
        sums[b].sy  <= sums[b].sy  + (select_4[b][0] ? 28'(y_4[0])  : 28'sd0) + (select_4[b][1] ? 28'(y_4[1])  : 28'sd0);
        sums[b].sz  <= sums[b].sz  + (select_4[b][0] ? 28'(z_4[0])  : 28'sd0) + (select_4[b][1] ? 28'(z_4[1])  : 28'sd0);
        sums[b].sxx <= sums[b].sxx + (select_4[b][0] ? 43'(xx_4[0]) : 43'sd0) + (select_4[b][1] ? 43'(xx_4[1]) : 43'sd0);
        sums[b].sxy <= sums[b].sxy + (select_4[b][0] ? 43'(xy_4[0]) : 43'sd0) + (select_4[b][1] ? 43'(xy_4[1]) : 43'sd0);
        sums[b].syy <= sums[b].syy + (select_4[b][0] ? 43'(yy_4[0]) : 43'sd0) + (select_4[b][1] ? 43'(yy_4[1]) : 43'sd0);
        sums[b].sxz <= sums[b].sxz + (select_4[b][0] ? 43'(xz_4[0]) : 43'sd0) + (select_4[b][1] ? 43'(xz_4[1]) : 43'sd0);
        sums[b].syz <= sums[b].syz + (select_4[b][0] ? 43'(yz_4[0]) : 43'sd0) + (select_4[b][1] ? 43'(yz_4[1]) : 43'sd0);
      end
    end
  end

  assign busy = valid_1 || valid_2 || valid_3 || valid_4;

endmodule
