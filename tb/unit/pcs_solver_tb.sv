// ============================================================================
// pcs_solver_tb.sv
// Self-checking unit testbench of the plane solver
// ============================================================================

module pcs_solver_tb;
  import pcs_pkg::*;

  localparam int MAX_BANDS     = 32768;
  localparam int LATENCY_LIMIT = 150;
  localparam int TIMEOUT       = 400;

  typedef struct packed {
    logic [7:0]  group;
    sums_t       sums;
    plane_t      default_plane;
    plane_t      plane;
    logic        degenerate;
  } band_record_t;

  logic [$bits(band_record_t)-1:0] memory [MAX_BANDS];

  // --------------------------------------------------------------------------
  // Clock, gate and design
  // --------------------------------------------------------------------------

  logic          clk = 1'b0;
  logic          rst_n;
  logic          start;
  sums_t [3:0]   sums;
  plane_t [3:0]  default_plane;
  logic          busy;
  logic          done;
  plane_t [3:0]  plane;
  logic [3:0]    degenerate;

  always #0.5 clk = ~clk;

  // Clock gate as the top builds it, enabled by start, busy or reset
  logic gate_enable;
  logic gate_open;
  logic gated_clk;

  assign gate_enable = start || busy || !rst_n;

  always_latch
    if (!clk)
      gate_open = gate_enable;

  assign gated_clk = clk && gate_open;

  pcs_solver dut (
    .clk           (gated_clk),
    .rst_n         (rst_n),
    .start         (start),
    .sums          (sums),
    .default_plane (default_plane),
    .busy          (busy),
    .done          (done),
    .plane         (plane),
    .degenerate    (degenerate)
  );

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  int errors;
  int checked_bands;
  int latency_low;
  int latency_high;

  function automatic band_record_t record_of(int index);
    return band_record_t'(memory[index]);
  endfunction

  task automatic fail(string message);
    errors++;
    if (errors <= 20)
      $display("pcs_solver_tb: ERROR at %0t: %s", $time, message);
  endtask

  task automatic load_inputs(int first);
    for (int band = 0; band < 4; band++) begin
      sums[band]          = record_of(first + band).sums;
      default_plane[band] = record_of(first + band).default_plane;
    end
  endtask

  task automatic scramble_inputs();
    logic [319:0] noise;
    for (int band = 0; band < 4; band++) begin
      for (int word = 0; word < 10; word++)
        noise[32*word +: 32] = $urandom;
      sums[band]          = noise[$bits(sums_t)-1:0];
      default_plane[band] = noise[$bits(plane_t)-1:0];
    end
  endtask

  task automatic check_results(int first, string context_name);
    for (int band = 0; band < 4; band++) begin
      band_record_t expected = record_of(first + band);
      checked_bands++;
      if (plane[band] !== expected.plane || degenerate[band] !== expected.degenerate)
        fail($sformatf("%s band record %0d (group %0d): plane a %0d b %0d c %0d degenerate %b, expected a %0d b %0d c %0d degenerate %b",
                       context_name, first + band, expected.group,
                       plane[band].a, plane[band].b, plane[band].c, degenerate[band],
                       expected.plane.a, expected.plane.b, expected.plane.c, expected.degenerate));
    end
  endtask

  // Pulse start and follow busy and done to the done cycle. Returns the
  // cycles from start to done, or -1 after a time-out.
  task automatic run_solve(output int latency);
    int cycles;
    start = 1'b1;
    @(negedge clk);
    start  = 1'b0;
    cycles = 1;
    while (!done && cycles < TIMEOUT) begin
      if (busy !== 1'b1)
        fail($sformatf("busy is %b in cycle %0d after start", busy, cycles));
      if (done !== 1'b0)
        fail($sformatf("done is %b in cycle %0d after start", done, cycles));
      @(negedge clk);
      cycles++;
    end
    if (done !== 1'b1) begin
      fail("no done");
      latency = -1;
    end else begin
      if (busy !== 1'b1)
        fail("busy is low in the done cycle");
      latency = cycles;
    end
  endtask

  task automatic note_latency(int latency);
    if (latency > LATENCY_LIMIT)
      fail($sformatf("%0d cycles from start to done, limit %0d", latency, LATENCY_LIMIT));
    if (latency < latency_low)
      latency_low = latency;
    if (latency > latency_high)
      latency_high = latency;
  endtask

  // After done: done and busy fall, and the results hold while the inputs change
  task automatic check_hold(int first, int idle_cycles);
    for (int cycle = 0; cycle < idle_cycles; cycle++) begin
      scramble_inputs();
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0)
        fail($sformatf("busy %b done %b in idle cycle %0d", busy, done, cycle));
      check_results(first, "hold");
    end
  endtask

  // --------------------------------------------------------------------------
  // Sequence
  // --------------------------------------------------------------------------

  initial begin
    string  path;
    int     bands;
    int     solves;
    int     latency;
    int     seed;
    int     restarts;
    int     back_to_back;

    errors        = 0;
    checked_bands = 0;
    latency_low   = TIMEOUT;
    latency_high  = 0;
    restarts      = 0;
    back_to_back  = 0;
    if (!$value$plusargs("vectors=%s", path))
      path = "pcs_solver_vectors.hex";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    for (int index = 0; index < MAX_BANDS; index++)
      memory[index] = '1;
    $readmemh(path, memory);
    bands = 0;
    while (bands < MAX_BANDS && record_of(bands).group != 8'hFF)
      bands++;
    if (bands == 0 || bands % 4 != 0)
      $fatal(1, "pcs_solver_tb: %s holds %0d band records, not a whole number of solves", path, bands);
    solves = bands / 4;

    // Reset from whatever state the simulator gave
    rst_n = 1'b0;
    start = 1'b0;
    scramble_inputs();
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if ($isunknown({busy, done, degenerate}))
      fail($sformatf("control outputs unknown after reset: busy %b done %b degenerate %b",
                     busy, done, degenerate));
    if (busy !== 1'b0 || done !== 1'b0)
      fail("busy or done set after reset");

    // Reset in the middle of a solve
    load_inputs(0);
    start = 1'b1;
    @(negedge clk);
    start = 1'b0;
    repeat (60) @(negedge clk);
    rst_n = 1'b0;
    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    repeat (200) begin
      @(negedge clk);
      if (busy !== 1'b0 || done !== 1'b0)
        fail("busy or done after a reset in mid-solve");
    end

    for (int run = 0; run < solves; run++) begin
      int first;
      int gap;
      first = 4 * run;

      // Every seventh solve follows a start that it cuts short, at each
      // offset from 0 to 140 cycles in turn
      if (run % 7 == 3) begin
        scramble_inputs();
        start = 1'b1;
        @(negedge clk);
        start = 1'b0;
        repeat (restarts % 141) @(negedge clk);
        restarts++;
      end

      load_inputs(first);
      run_solve(latency);
      if (latency < 0)
        break;
      note_latency(latency);
      check_results(first, "done");

      // Next start in the done cycle, the cycle after, or later
      gap = $urandom_range(4, 0) - 1;
      if (gap < 0)
        back_to_back++;
      else begin
        @(negedge clk);
        check_results(first, "after done");
        check_hold(first, gap);
      end
    end

    $display("pcs_solver_tb: %0d solves, %0d bands checked, %0d restarts, %0d starts in the done cycle",
             solves, checked_bands, restarts, back_to_back);
    $display("pcs_solver_tb: cycles from start to done %0d to %0d (limit %0d)",
             latency_low, latency_high, LATENCY_LIMIT);
    if (errors != 0)
      $fatal(1, "pcs_solver_tb: FAIL, %0d errors", errors);
    $display("pcs_solver_tb: PASS");
    $finish;
  end

endmodule
