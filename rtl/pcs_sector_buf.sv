// ============================================================================
// pcs_sector_buf.sv
// Sector buffer banks with fill, fit and label ports
// ============================================================================

module pcs_sector_buf
  import pcs_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                          clk,
  input  logic                          rst_n,

  // write port
  input  logic                          wr_en,
  input  logic                          wr_bank,
  input  logic [1:0]                    wr_macro,
  input  logic [7:0]                    wr_addr,
  input  logic [127:0]                  wr_data,

  // fit read
  input  logic                          fit_start,
  input  logic                          fit_bank,
  output logic                          fit_last,
  output logic                          fit_busy,
  output logic [NUM_LANES-1:0]          lane_valid,
  output logic [NUM_LANES-1:0][127:0]   lane_word,

  // label read
  input  logic                          lbl_rd_en,
  input  logic                          lbl_rd_bank,
  input  logic [9:0]                    lbl_rd_word,
  output logic [127:0]                  lbl_rd_data
);

  localparam int WORDS = 1024;

  // ==========================================================================
  // Fit read order
  // ==========================================================================

  // Lane l reads word fit_base + l, which lies in macro (fit_base + l) mod 4
  // at address (fit_base + l) / 4. Fewer than four lanes never meet on a macro.
  logic                         fit_active;
  logic [10:0]                  fit_base;
  logic                         reading;
  logic [NUM_LANES-1:0]         lane_read;
  logic [NUM_LANES-1:0][10:0]   lane_index;
  logic [3:0]                   fit_ce;
  logic [3:0][7:0]              fit_addr;

  assign reading  = fit_start || fit_active;
  assign fit_last = reading && fit_base >= 11'(WORDS - NUM_LANES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fit_active <= 1'b0;
      fit_base   <= '0;
    end else if (fit_last) begin
      fit_active <= 1'b0;
      fit_base   <= '0;
    end else if (reading) begin
      fit_active <= 1'b1;
      fit_base   <= fit_base + 11'(NUM_LANES);
    end
  end

  always_comb begin
    fit_ce   = '0;
    fit_addr = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      lane_index[l] = fit_base + 11'(l);
      lane_read[l]  = reading && lane_index[l] < 11'(WORDS);
      if (lane_read[l]) begin
        fit_ce[lane_index[l][1:0]]   = 1'b1;
        fit_addr[lane_index[l][1:0]] = lane_index[l][9:2];
      end
    end
  end

  // ==========================================================================
  // Macro ports
  // ==========================================================================

  // The sequencer keeps the fill, fit and label banks apart, so at most one
  // port reaches a macro in any cycle.
  logic [1:0][3:0]        macro_ce;
  logic [1:0][3:0]        macro_we;
  logic [1:0][3:0][7:0]   macro_addr;
  logic [1:0][3:0][127:0] macro_rdata;
  logic                   write_hit;
  logic                   fit_hit;
  logic                   label_hit;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      for (int m = 0; m < 4; m++) begin
        write_hit = wr_en && wr_bank == 1'(bank) && wr_macro == 2'(m);
        fit_hit   = fit_ce[m] && fit_bank == 1'(bank);
        label_hit = lbl_rd_en && lbl_rd_bank == 1'(bank) && lbl_rd_word[9:8] == 2'(m);
        macro_ce[bank][m] = write_hit || fit_hit || label_hit;
        macro_we[bank][m] = write_hit;
        if (write_hit) begin
          macro_addr[bank][m] = wr_addr;
        end else if (fit_hit) begin
          macro_addr[bank][m] = fit_addr[m];
        end else begin
          macro_addr[bank][m] = lbl_rd_word[7:0];
        end
      end
    end
  end

  // ==========================================================================
  // Macro clock gates
  // ==========================================================================

  // Each macro is clocked only in cycles that read or write it. The
  // layout's scan step ties the test enable to scan_en, as for the gates
  // that synthesis infers.
  logic [1:0][3:0] macro_clk;

  pcs_clock_gate u_buf_a0_gate (
    .clk     (clk),
    .en      (macro_ce[0][0]),
    .test_en (1'b0),
    .gclk    (macro_clk[0][0])
  );

  pcs_clock_gate u_buf_a1_gate (
    .clk     (clk),
    .en      (macro_ce[0][1]),
    .test_en (1'b0),
    .gclk    (macro_clk[0][1])
  );

  pcs_clock_gate u_buf_a2_gate (
    .clk     (clk),
    .en      (macro_ce[0][2]),
    .test_en (1'b0),
    .gclk    (macro_clk[0][2])
  );

  pcs_clock_gate u_buf_a3_gate (
    .clk     (clk),
    .en      (macro_ce[0][3]),
    .test_en (1'b0),
    .gclk    (macro_clk[0][3])
  );

  pcs_clock_gate u_buf_b0_gate (
    .clk     (clk),
    .en      (macro_ce[1][0]),
    .test_en (1'b0),
    .gclk    (macro_clk[1][0])
  );

  pcs_clock_gate u_buf_b1_gate (
    .clk     (clk),
    .en      (macro_ce[1][1]),
    .test_en (1'b0),
    .gclk    (macro_clk[1][1])
  );

  pcs_clock_gate u_buf_b2_gate (
    .clk     (clk),
    .en      (macro_ce[1][2]),
    .test_en (1'b0),
    .gclk    (macro_clk[1][2])
  );

  pcs_clock_gate u_buf_b3_gate (
    .clk     (clk),
    .en      (macro_ce[1][3]),
    .test_en (1'b0),
    .gclk    (macro_clk[1][3])
  );

  // ==========================================================================
  // Bank A
  // ==========================================================================

  pcs_sram_256x128 u_buf_a0 (
    .clk   (macro_clk[0][0]),
    .ce    (macro_ce[0][0]),
    .we    (macro_we[0][0]),
    .addr  (macro_addr[0][0]),
    .wdata (wr_data),
    .rdata (macro_rdata[0][0])
  );

  pcs_sram_256x128 u_buf_a1 (
    .clk   (macro_clk[0][1]),
    .ce    (macro_ce[0][1]),
    .we    (macro_we[0][1]),
    .addr  (macro_addr[0][1]),
    .wdata (wr_data),
    .rdata (macro_rdata[0][1])
  );

  pcs_sram_256x128 u_buf_a2 (
    .clk   (macro_clk[0][2]),
    .ce    (macro_ce[0][2]),
    .we    (macro_we[0][2]),
    .addr  (macro_addr[0][2]),
    .wdata (wr_data),
    .rdata (macro_rdata[0][2])
  );

  pcs_sram_256x128 u_buf_a3 (
    .clk   (macro_clk[0][3]),
    .ce    (macro_ce[0][3]),
    .we    (macro_we[0][3]),
    .addr  (macro_addr[0][3]),
    .wdata (wr_data),
    .rdata (macro_rdata[0][3])
  );

  // ==========================================================================
  // Bank B
  // ==========================================================================

  pcs_sram_256x128 u_buf_b0 (
    .clk   (macro_clk[1][0]),
    .ce    (macro_ce[1][0]),
    .we    (macro_we[1][0]),
    .addr  (macro_addr[1][0]),
    .wdata (wr_data),
    .rdata (macro_rdata[1][0])
  );

  pcs_sram_256x128 u_buf_b1 (
    .clk   (macro_clk[1][1]),
    .ce    (macro_ce[1][1]),
    .we    (macro_we[1][1]),
    .addr  (macro_addr[1][1]),
    .wdata (wr_data),
    .rdata (macro_rdata[1][1])
  );

  pcs_sram_256x128 u_buf_b2 (
    .clk   (macro_clk[1][2]),
    .ce    (macro_ce[1][2]),
    .we    (macro_we[1][2]),
    .addr  (macro_addr[1][2]),
    .wdata (wr_data),
    .rdata (macro_rdata[1][2])
  );

  pcs_sram_256x128 u_buf_b3 (
    .clk   (macro_clk[1][3]),
    .ce    (macro_ce[1][3]),
    .we    (macro_we[1][3]),
    .addr  (macro_addr[1][3]),
    .wdata (wr_data),
    .rdata (macro_rdata[1][3])
  );

  // ==========================================================================
  // Channel registers
  // ==========================================================================

  // Read data is valid only in the cycle after the read, so each register
  // loads from the macro and bank that it read one cycle earlier.
  logic [NUM_LANES-1:0]       read_valid;
  logic [NUM_LANES-1:0][1:0]  read_macro;
  logic                       read_bank;
  logic                       label_valid;
  logic [1:0]                 label_macro;
  logic                       label_bank;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= '0;
      lane_valid  <= '0;
      label_valid <= 1'b0;
    end else begin
      read_valid  <= lane_read;
      lane_valid  <= read_valid;
      label_valid <= lbl_rd_en;
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      read_macro[l] <= lane_index[l][1:0];
    end
    read_bank   <= fit_bank;
    label_macro <= lbl_rd_word[9:8];
    label_bank  <= lbl_rd_bank;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < NUM_LANES; l++) begin
      if (read_valid[l]) begin
        lane_word[l] <= macro_rdata[read_bank][read_macro[l]];
      end
    end
    if (label_valid) begin
      lbl_rd_data <= macro_rdata[label_bank][label_macro];
    end
  end

  assign fit_busy = reading || |read_valid || |lane_valid;

  // ==========================================================================
  // Bank exclusion
  // ==========================================================================

  // The checks wait for the first reset, because the flops power up random.
  // Only an assertion's action writes checks_on, so it leaves no logic.
  bit checks_on = 1'b0;

  always_ff @(posedge clk) begin
    assert (rst_n !== 1'b0) else checks_on <= 1'b1;
    if (checks_on && rst_n) begin
      assert (!(wr_en && reading) || wr_bank != fit_bank);
      assert (!(lbl_rd_en && reading) || lbl_rd_bank != fit_bank);
      assert (!(wr_en && lbl_rd_en) || wr_bank != lbl_rd_bank);
      assert (!(fit_start && fit_active));
    end
  end

endmodule
