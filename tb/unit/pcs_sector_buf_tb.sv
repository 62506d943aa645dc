// ============================================================================
// pcs_sector_buf_tb.sv
// Unit testbench of the sector buffer
// ============================================================================

module pcs_sector_buf_tb #(
  parameter int NUM_LANES = 2
);
  import pcs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int PASS_CYCLES = (1024 + NUM_LANES - 1) / NUM_LANES;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic                         clk = 1'b0;
  logic                         rst_n = 1'b0;
  logic                         wr_en = 1'b0;
  logic                         wr_bank = 1'b0;
  logic [1:0]                   wr_macro = '0;
  logic [7:0]                   wr_addr = '0;
  logic [127:0]                 wr_data = '0;
  logic                         fit_start = 1'b0;
  logic                         fit_bank = 1'b0;
  logic                         fit_last;
  logic                         fit_busy;
  logic [NUM_LANES-1:0]         lane_valid;
  logic [NUM_LANES-1:0][127:0]  lane_word;
  logic                         lbl_rd_en = 1'b0;
  logic                         lbl_rd_bank = 1'b0;
  logic [9:0]                   lbl_rd_word = '0;
  logic [127:0]                 lbl_rd_data;

  always #588 clk = !clk;

  pcs_sector_buf #(.NUM_LANES(NUM_LANES)) dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Bank contents
  // ==========================================================================

  logic [127:0] shadow [2][4][256];

  function automatic logic [127:0] random_word();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Writes land at the next edge, so the shadow follows one cycle later
  always @(posedge clk)
    if (rst_n && wr_en)
      shadow[wr_bank][wr_macro][wr_addr] <= wr_data;

  // ==========================================================================
  // Fit read checks
  // ==========================================================================

  int  pass_start_cycle = -1;
  int  pass_bank = 0;
  int  received [NUM_LANES];
  int  word_count [1024];
  int  passes_checked = 0;
  int  last_seen = 0;

  // Lane l gets, in the t-th read cycle, word NUM_LANES * t + l of the bank,
  // which sits in macro index % 4 at address index / 4.
  always @(posedge clk) begin
    int index;
    int active;
    if (rst_n && fit_start) begin
      pass_bank        = int'(fit_bank);
      pass_start_cycle = cycle;
      last_seen        = 0;
      for (int lane = 0; lane < NUM_LANES; lane++)
        received[lane] = 0;
      foreach (word_count[index])
        word_count[index] = 0;
    end
    if (rst_n && pass_start_cycle >= 0) begin
      for (int lane = 0; lane < NUM_LANES; lane++) begin
        if (lane_valid[lane]) begin
          index = NUM_LANES * received[lane] + lane;
          if (cycle != pass_start_cycle + 2 + received[lane])
            fail($sformatf("lane %0d word %0d arrives in cycle %0d of the pass", lane, index,
                           cycle - pass_start_cycle));
          if (index >= 1024)
            fail($sformatf("lane %0d reads past the bank", lane));
          else begin
            word_count[index]++;
            if (lane_word[lane] !== shadow[pass_bank][index % 4][index / 4])
              fail($sformatf("lane %0d word %0d is %h, expected %h", lane, index, lane_word[lane],
                             shadow[pass_bank][index % 4][index / 4]));
          end
          received[lane]++;
        end
      end

      // One macro a lane, none shared
      active = 0;
      for (int macro = 0; macro < 4; macro++)
        active += int'(dut.macro_ce[pass_bank][macro]);
      if (dut.reading) begin
        if (active != $countones(dut.lane_read))
          fail($sformatf("%0d macros enabled for %0d lane reads", active, $countones(dut.lane_read)));
        if (dut.macro_we[pass_bank] != '0)
          fail("write into the fit bank");
      end

      if (fit_last) begin
        last_seen++;
        if (cycle != pass_start_cycle + PASS_CYCLES - 1)
          fail($sformatf("fit_last in cycle %0d of the pass, expected %0d",
                         cycle - pass_start_cycle, PASS_CYCLES - 1));
      end
      if (cycle == pass_start_cycle + PASS_CYCLES + 2) begin
        if (fit_busy !== 1'b0)
          fail("fit_busy held after the last word");
        if (last_seen != 1)
          fail($sformatf("fit_last seen %0d times", last_seen));
        foreach (word_count[index])
          if (word_count[index] != 1)
            fail($sformatf("word %0d read %0d times", index, word_count[index]));
        passes_checked++;
        pass_start_cycle = -1;
      end else if (cycle >= pass_start_cycle && cycle < pass_start_cycle + PASS_CYCLES + 2) begin
        if (fit_busy !== 1'b1)
          fail("fit_busy low during the pass");
      end
    end
  end

  // ==========================================================================
  // Label read checks
  // ==========================================================================

  // Read data is due in the second cycle after the request
  logic [127:0] label_expected [$];
  logic [1:0]   label_due = '0;
  int           label_reads = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (label_due[1]) begin
        if (lbl_rd_data !== label_expected[0])
          fail($sformatf("label read data %h, expected %h", lbl_rd_data, label_expected[0]));
        void'(label_expected.pop_front());
        label_reads++;
      end
      label_due <= {label_due[0], lbl_rd_en};
      if (lbl_rd_en)
        label_expected.push_back(shadow[lbl_rd_bank][lbl_rd_word[9:8]][lbl_rd_word[7:0]]);
    end
  end

  // ==========================================================================
  // Traffic
  // ==========================================================================

  int fill_pointer [2] = '{0, 0};

  task automatic fill_bank_now(input int bank, input int words);
    for (int count = 0; count < words; count++) begin
      wr_en    <= 1'b1;
      wr_bank  <= 1'(bank);
      wr_macro <= 2'(fill_pointer[bank] / 256);
      wr_addr  <= 8'(fill_pointer[bank] % 256);
      wr_data  <= random_word();
      fill_pointer[bank] = (fill_pointer[bank] + 1) % 1024;
      @(posedge clk);
    end
    wr_en <= 1'b0;
  endtask

  // Writes to the fill bank and label reads of the label bank, at random,
  // alongside a pass over the fit bank
  task automatic run_pass(input int bank, input int fill, input int label);
    fit_bank  <= 1'(bank);
    fit_start <= 1'b1;
    @(posedge clk);
    fit_start <= 1'b0;
    for (int count = 0; count < PASS_CYCLES + 6; count++) begin
      wr_en     <= 1'b0;
      lbl_rd_en <= 1'b0;
      if (fill >= 0 && $urandom_range(0, 1) == 1) begin
        wr_en    <= 1'b1;
        wr_bank  <= 1'(fill);
        wr_macro <= 2'($urandom);
        wr_addr  <= 8'($urandom);
        wr_data  <= random_word();
      end
      if (label >= 0 && $urandom_range(0, 2) != 0) begin
        lbl_rd_en   <= 1'b1;
        lbl_rd_bank <= 1'(label);
        lbl_rd_word <= 10'($urandom);
      end
      @(posedge clk);
    end
    wr_en     <= 1'b0;
    lbl_rd_en <= 1'b0;
    @(posedge clk);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int bank_conflict = 0;

  initial begin
    void'($value$plusargs("bank_conflict=%d", bank_conflict));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (fit_busy !== 1'b0 || lane_valid !== '0 || fit_last !== 1'b0)
      fail("fit port active after reset");

    // Both banks filled, then read back by the label port
    fill_bank_now(0, 1024);
    fill_bank_now(1, 1024);
    @(posedge clk);
    for (int count = 0; count < 600; count++) begin
      lbl_rd_en   <= $urandom_range(0, 3) != 0;
      lbl_rd_bank <= 1'($urandom);
      lbl_rd_word <= 10'($urandom);
      @(posedge clk);
    end
    lbl_rd_en <= 1'b0;
    repeat (3) @(posedge clk);

    // Passes over each bank beside the other ports
    run_pass(0, 1, -1);
    run_pass(1, -1, 0);
    run_pass(0, -1, 1);
    run_pass(1, 0, -1);
    run_pass(1, -1, -1);

    // Pass after pass
    fit_bank  <= 1'b0;
    fit_start <= 1'b1;
    @(posedge clk);
    fit_start <= 1'b0;
    while (!fit_last)
      @(posedge clk);
    repeat (4) @(posedge clk);
    run_pass(1, 0, -1);

    // A write into the fit bank, which the design's assertion must reject
    if (bank_conflict != 0) begin
      fit_bank  <= 1'b0;
      fit_start <= 1'b1;
      @(posedge clk);
      fit_start <= 1'b0;
      wr_en     <= 1'b1;
      wr_bank   <= 1'b0;
      @(posedge clk);
      wr_en     <= 1'b0;
      repeat (PASS_CYCLES + 4) @(posedge clk);
    end

    repeat (4) @(posedge clk);
    $display("lanes %0d, passes %0d, label reads %0d", NUM_LANES, passes_checked, label_reads);
    if (passes_checked != 7)
      fail($sformatf("%0d passes checked, expected 7", passes_checked));
    if (label_reads < 800)
      fail("too few label reads");

    if (errors == 0)
      $display("PASS pcs_sector_buf_tb");
    else
      $error("FAIL pcs_sector_buf_tb: %0d errors", errors);
    $finish;
  end

endmodule
