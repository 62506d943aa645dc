// ============================================================================
// pcs_wrappers_tb.sv
// Macro, clock-gate and synchronizer wrapper testbench
// ============================================================================

module pcs_wrappers_tb;

  int errors;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  // ==========================================================================
  // Clock
  // ==========================================================================

  logic clk;

  initial begin
    clk = 1'b0;
    forever #588 clk = ~clk;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         wide_ce;
  logic         wide_we;
  logic [7:0]   wide_addr;
  logic [127:0] wide_wdata;
  logic [127:0] wide_rdata;

  logic         narrow_ce;
  logic         narrow_we;
  logic [7:0]   narrow_addr;
  logic [31:0]  narrow_wdata;
  logic [31:0]  narrow_rdata;

  logic         rf_rd_en;
  logic [5:0]   rf_rd_addr;
  logic [63:0]  rf_rd_data;
  logic         rf_wr_en;
  logic [5:0]   rf_wr_addr;
  logic [63:0]  rf_wr_mask;
  logic [63:0]  rf_wr_data;

  logic         gate_en;
  logic         gate_test_en;
  logic         gclk;

  logic [2:0]   sync_d;
  logic [2:0]   sync_q;

  logic         reset_in_n;
  logic         test_mode;
  logic         reset_out_n;

  pcs_sram_256x128 u_wide (
    .clk   (clk),
    .ce    (wide_ce),
    .we    (wide_we),
    .addr  (wide_addr),
    .wdata (wide_wdata),
    .rdata (wide_rdata)
  );

  pcs_sram_256x32 u_narrow (
    .clk   (clk),
    .ce    (narrow_ce),
    .we    (narrow_we),
    .addr  (narrow_addr),
    .wdata (narrow_wdata),
    .rdata (narrow_rdata)
  );

  pcs_regfile_64x64 u_regfile (
    .clk     (clk),
    .rd_en   (rf_rd_en),
    .rd_addr (rf_rd_addr),
    .rd_data (rf_rd_data),
    .wr_en   (rf_wr_en),
    .wr_addr (rf_wr_addr),
    .wr_mask (rf_wr_mask),
    .wr_data (rf_wr_data)
  );

  pcs_clock_gate u_gate (
    .clk     (clk),
    .en      (gate_en),
    .test_en (gate_test_en),
    .gclk    (gclk)
  );

  pcs_sync #(.WIDTH(3)) u_sync (
    .clk (clk),
    .d   (sync_d),
    .q   (sync_q)
  );

  pcs_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_in_n  (reset_in_n),
    .test_mode (test_mode),
    .rst_out_n (reset_out_n)
  );

  // ==========================================================================
  // Tests
  // ==========================================================================

  logic [127:0] wide_image [256];
  logic [31:0]  narrow_image [256];
  logic [63:0]  rf_image [64];

  task automatic test_srams();
    logic [127:0] word;

    // Fill both macros
    for (int address = 0; address < 256; address++) begin
      wide_image[address]   = {$urandom, $urandom, $urandom, $urandom};
      narrow_image[address] = $urandom;
      wide_ce      = 1'b1;
      wide_we      = 1'b1;
      wide_addr    = 8'(address);
      wide_wdata   = wide_image[address];
      narrow_ce    = 1'b1;
      narrow_we    = 1'b1;
      narrow_addr  = 8'(address);
      narrow_wdata = narrow_image[address];
      next_cycle();
    end

    // Random reads, with writes of disabled and enabled cycles between them
    for (int trial = 0; trial < 400; trial++) begin
      wide_addr    = 8'($urandom);
      narrow_addr  = 8'($urandom);
      wide_wdata   = {$urandom, $urandom, $urandom, $urandom};
      narrow_wdata = $urandom;
      wide_ce      = 1'($urandom);
      narrow_ce    = 1'($urandom);
      wide_we      = 1'($urandom);
      narrow_we    = 1'($urandom);
      next_cycle();
      if (wide_ce && wide_rdata !== wide_image[wide_addr])
        fail("256x128 read data differs");
      if (narrow_ce && narrow_rdata !== narrow_image[narrow_addr])
        fail("256x32 read data differs");
      if (wide_ce && wide_we)
        wide_image[wide_addr] = wide_wdata;
      if (narrow_ce && narrow_we)
        narrow_image[narrow_addr] = narrow_wdata;
    end

    // A disabled cycle keeps the last read data
    wide_ce   = 1'b1;
    wide_we   = 1'b0;
    wide_addr = 8'd7;
    next_cycle();
    word    = wide_rdata;
    wide_ce = 1'b0;
    wide_addr = 8'd9;
    next_cycle();
    if (wide_rdata !== word)
      fail("256x128 read data changed with ce low");
    wide_ce = 1'b0;
    narrow_ce = 1'b0;
  endtask

  task automatic test_regfile();
    logic [63:0] expected;
    for (int address = 0; address < 64; address++) begin
      rf_image[address] = {$urandom, $urandom};
      rf_wr_en   = 1'b1;
      rf_wr_addr = 6'(address);
      rf_wr_mask = '1;
      rf_wr_data = rf_image[address];
      rf_rd_en   = 1'b0;
      next_cycle();
    end

    // Both ports in one cycle, masked writes
    for (int trial = 0; trial < 400; trial++) begin
      rf_rd_en   = 1'($urandom);
      rf_rd_addr = 6'($urandom);
      rf_wr_en   = 1'($urandom);
      rf_wr_addr = 6'($urandom);
      rf_wr_mask = {$urandom, $urandom};
      rf_wr_data = {$urandom, $urandom};
      expected   = rf_rd_en ? rf_image[rf_rd_addr] : rf_rd_data;
      next_cycle();
      if (rf_rd_data !== expected)
        fail("64x64 read data differs");
      if (rf_wr_en)
        rf_image[rf_wr_addr] = (rf_image[rf_wr_addr] & ~rf_wr_mask) | (rf_wr_data & rf_wr_mask);
    end

    // Same word read and written in one cycle
    for (int address = 0; address < 64; address += 7) begin
      rf_rd_en   = 1'b1;
      rf_rd_addr = 6'(address);
      rf_wr_en   = 1'b1;
      rf_wr_addr = 6'(address);
      rf_wr_mask = '1;
      rf_wr_data = ~rf_image[address];
      next_cycle();
      if (rf_rd_data !== rf_image[address])
        fail($sformatf("64x64 word %0d read in its write cycle is not the old word", address));
      rf_image[address] = ~rf_image[address];
      rf_wr_en = 1'b0;
      next_cycle();
      if (rf_rd_data !== rf_image[address])
        fail($sformatf("64x64 word %0d does not read the new word after its write", address));
    end
    rf_rd_en = 1'b0;
    rf_wr_en = 1'b0;
  endtask

  task automatic test_clock_gate();
    int pulses;

    // Enable and test enable each pass the clock, and the gate holds it low
    for (int mode = 0; mode < 4; mode++) begin
      @(negedge clk);
      gate_en      = 1'(mode);
      gate_test_en = 1'(mode >> 1);
      pulses       = 0;
      fork
        repeat (10) @(posedge clk);
        forever begin
          @(posedge gclk);
          pulses++;
        end
      join_any
      disable fork;
      if (mode == 0 && pulses != 0)
        fail("gated clock runs with both enables low");
      if (mode != 0 && pulses < 9)
        fail($sformatf("gated clock gave %0d pulses in 10 cycles", pulses));
    end

    // An enable change while the clock is high is held off to the next cycle
    @(negedge clk);
    gate_en      = 1'b0;
    gate_test_en = 1'b0;
    @(posedge clk);
    #100;
    gate_en = 1'b1;
    #100;
    if (gclk !== 1'b0)
      fail("gated clock glitches on an enable change while clk is high");
    @(negedge clk);
    gate_en = 1'b0;
  endtask

  task automatic test_synchronizers();
    // Two edges from input to output
    sync_d = 3'b000;
    repeat (3) next_cycle();
    sync_d = 3'b101;
    next_cycle();
    if (sync_q !== 3'b000)
      fail("synchronizer passes data after one edge");
    next_cycle();
    if (sync_q !== 3'b101)
      fail("synchronizer output not there after two edges");

    // Reset synchronizer, both edges on the clock, and the test bypass
    test_mode  = 1'b0;
    reset_in_n = 1'b1;
    repeat (3) next_cycle();
    #200;
    reset_in_n = 1'b0;
    #10;
    if (reset_out_n !== 1'b1)
      fail("reset reaches the output without a clock edge");
    next_cycle();
    if (reset_out_n !== 1'b1)
      fail("reset asserts after one edge");
    next_cycle();
    if (reset_out_n !== 1'b0)
      fail("reset not asserted after two edges");
    #200;
    reset_in_n = 1'b1;
    next_cycle();
    if (reset_out_n !== 1'b0)
      fail("reset releases after one edge");
    next_cycle();
    if (reset_out_n !== 1'b1)
      fail("reset not released after two edges");
    test_mode  = 1'b1;
    #10;
    reset_in_n = 1'b0;
    #10;
    if (reset_out_n !== 1'b0)
      fail("test mode does not pass the reset directly");
    reset_in_n = 1'b1;
    #10;
    if (reset_out_n !== 1'b1)
      fail("test mode does not pass the release directly");
    test_mode = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors       = 0;
    wide_ce      = 1'b0;
    wide_we      = 1'b0;
    narrow_ce    = 1'b0;
    narrow_we    = 1'b0;
    rf_rd_en     = 1'b0;
    rf_wr_en     = 1'b0;
    gate_en      = 1'b0;
    gate_test_en = 1'b0;
    sync_d       = '0;
    reset_in_n   = 1'b1;
    test_mode    = 1'b0;
    next_cycle();

    test_srams();
    test_regfile();
    test_clock_gate();
    test_synchronizers();

    if (errors != 0)
      $fatal(1, "FAIL with %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
