// ============================================================================
// pcs_scan_tb.sv
// Scan shift through every chain of the netlist
// ============================================================================

`timescale 1ns/1ps

module pcs_scan_tb;

  localparam int  CHAINS     = 16;
  localparam int  MAX_LENGTH = 4096;
  localparam real PERIOD_NS  = 10.0;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          core_clk    = 1'b0;
  logic          hclk        = 1'b0;
  logic          core_rst_n  = 1'b1;
  logic          hresetn     = 1'b1;
  logic          scan_en     = 1'b1;
  logic          test_mode   = 1'b1;
  logic [15:0]   scan_in     = '0;
  wire  [15:0]   scan_out;

  wire           pts_tready;
  wire  [63:0]   lbl_tdata;
  wire           lbl_tvalid;
  wire           lbl_tlast;
  wire  [127:0]  dsc_tdata;
  wire           dsc_tvalid;
  wire           dsc_tlast;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           irq;

  pcs_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pts_tdata     (32'd0),
    .pts_tuser     (15'd0),
    .pts_tvalid    (1'b0),
    .pts_tlast     (1'b0),
    .pts_tready    (pts_tready),
    .lbl_tdata     (lbl_tdata),
    .lbl_tvalid    (lbl_tvalid),
    .lbl_tlast     (lbl_tlast),
    .lbl_tready    (1'b1),
    .dsc_tdata     (dsc_tdata),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tlast     (dsc_tlast),
    .dsc_tready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Chain table
  // ==========================================================================

  string clock_name [CHAINS];
  int    length     [CHAINS];
  bit    polarity   [CHAINS];
  bit    listed     [CHAINS];

  task automatic read_chains(input string path);
    int    file;
    int    number;
    int    chain_length;
    int    chain_polarity;
    string chain_clock;

    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN FAIL cannot open chain table %s", path);
      $fatal(1);
    end
    while ($fscanf(file, "%d %s %d %d", number, chain_clock, chain_length, chain_polarity) == 4) begin
      if (number < 0 || number >= CHAINS || chain_length < 1 || chain_length > MAX_LENGTH) begin
        $display("SCAN FAIL bad chain table line: %0d %s %0d", number, chain_clock, chain_length);
        $fatal(1);
      end
      clock_name[number] = chain_clock;
      length[number]     = chain_length;
      polarity[number]   = chain_polarity[0];
      listed[number]     = 1'b1;
    end
    $fclose(file);
  endtask

  function automatic string padded(input string text, input int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // ==========================================================================
  // Pattern
  // ==========================================================================

  // One xorshift32 stream per chain. A random pattern has no period, so a
  // chain one flop short or long can never match it by a shift.
  logic [MAX_LENGTH * 2 + 63:0] pattern [CHAINS];

  function automatic bit [31:0] next_random(input bit [31:0] state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // ==========================================================================
  // Shift
  // ==========================================================================

  logic [MAX_LENGTH * 2 + 63:0] received [CHAINS];

  string path;
  int    cycles;
  int    longest;
  int    passed;
  int    mismatches;
  int    measured;
  bit    [31:0] state;
  bit    found;

  initial begin
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN FAIL no +chains=FILE given");
      $fatal(1);
    end
    read_chains(path);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!listed[chain]) begin
        $display("SCAN FAIL chain %0d missing from %s", chain, path);
        $fatal(1);
      end
      if (length[chain] > longest)
        longest = length[chain];
    end
    cycles = 2 * longest + 64;

    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h2545f491 ^ (32'h9e3779b9 * (chain + 1));
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = next_random(state);
        pattern[chain][bit_index] = state[7];
      end
    end

    // Inputs change and outputs are read at the falling edge, half a period
    // away from the rising edge that shifts.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        received[chain][cycle] = scan_out[chain];
        scan_in[chain]         = pattern[chain][cycle];
      end
      #(PERIOD_NS / 2) core_clk = 1'b1;
      hclk = 1'b1;
      #(PERIOD_NS / 2) core_clk = 1'b0;
      hclk = 1'b0;
    end

    // Compare after each chain's length
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      mismatches = 0;
      for (int cycle = length[chain]; cycle < 2 * length[chain]; cycle++)
        if (received[chain][cycle] !== (pattern[chain][cycle - length[chain]] ^ polarity[chain]))
          mismatches++;

      // Shortest delay at which 64 bits in a row come out with the
      // netlist's polarity, to name the length seen on a failing chain
      measured = 0;
      for (int delay = 1; delay < cycles - 64 && measured == 0; delay++) begin
        found = 1'b1;
        for (int offset = 0; offset < 64 && found; offset++)
          if (received[chain][delay + offset] !== (pattern[chain][offset] ^ polarity[chain]))
            found = 1'b0;
        if (found)
          measured = delay;
      end

      if (mismatches == 0)
        passed++;
      $display("chain %2d  %s  length %4d  seen %4d  %s  mismatches %4d  %s",
               chain, padded(clock_name[chain], 8), length[chain], measured,
               polarity[chain] ? "inverting" : "true     ", mismatches,
               mismatches == 0 ? "PASS" : "FAIL");
    end

    $display("FIGURE scan_chains_passed %0d of %0d", passed, CHAINS);
    if (passed != CHAINS) begin
      $display("SCAN FAIL %0d of %0d chains shift wrongly", CHAINS - passed, CHAINS);
      $fatal(1);
    end
    $display("SCAN PASS");
    $finish;
  end

endmodule
