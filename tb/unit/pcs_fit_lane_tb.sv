// ============================================================================
// pcs_fit_lane_tb.sv
// Unit testbench of the fit lane
// ============================================================================

module pcs_fit_lane_tb;
  import pcs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic             clk = 1'b0;
  logic             rst_n = 1'b0;
  logic             clear = 1'b0;
  logic             word_valid = 1'b0;
  logic [127:0]     word = 'x;
  logic [2:0][15:0] band_edge = '0;
  logic [15:0]      resid_thresh = '0;
  plane_t [3:0]     plane = '0;
  sums_t [3:0]      sums;
  logic             busy;

  always #588 clk = !clk;

  pcs_fit_lane dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Reference sums
  // ==========================================================================

  // +inject_fault widens the bench's threshold by one, to show that the
  // comparison catches an off-by-one at the window edge.
  int inject_fault = 0;

  longint expected [4][9];
  int     taken_at_edge = 0;
  int     points_taken = 0;
  int     points_seen = 0;
  int     band_hits [4] = '{0, 0, 0, 0};

  function automatic int band_of(input longint range);
    if (range < longint'(band_edge[0]))
      return 0;
    if (range < longint'(band_edge[1]))
      return 1;
    if (range < longint'(band_edge[2]))
      return 2;
    return 3;
  endfunction

  function automatic longint residual(input longint x, input longint y, input longint z, input int band);
    longint a;
    longint b;
    longint c;
    a = longint'(plane[band].a);
    b = longint'(plane[band].b);
    c = longint'(plane[band].c);
    return z - (c + ((a * x + b * y) >>> 14));
  endfunction

  task automatic add_point(input logic [63:0] point);
    longint x;
    longint y;
    longint z;
    longint range;
    longint h;
    longint limit;
    int     band;

    x     = longint'($signed(point[15:0]));
    y     = longint'($signed(point[31:16]));
    z     = longint'($signed(point[47:32]));
    range = longint'(point[63:48]);
    points_seen++;
    if (range == 0)
      return;
    band  = band_of(range);
    h     = residual(x, y, z, band);
    limit = longint'(resid_thresh) + longint'(inject_fault);
    if (h > limit || h < -limit)
      return;
    if (h == limit || h == -limit)
      taken_at_edge++;
    points_taken++;
    band_hits[band]++;
    expected[band][0] += 1;
    expected[band][1] += x;
    expected[band][2] += y;
    expected[band][3] += z;
    expected[band][4] += x * x;
    expected[band][5] += x * y;
    expected[band][6] += y * y;
    expected[band][7] += x * z;
    expected[band][8] += y * z;
  endtask

  task automatic check_sums(input int pass);
    longint got [9];
    for (int band = 0; band < 4; band++) begin
      got[0] = longint'(sums[band].n);
      got[1] = longint'(sums[band].sx);
      got[2] = longint'(sums[band].sy);
      got[3] = longint'(sums[band].sz);
      got[4] = longint'(sums[band].sxx);
      got[5] = longint'(sums[band].sxy);
      got[6] = longint'(sums[band].syy);
      got[7] = longint'(sums[band].sxz);
      got[8] = longint'(sums[band].syz);
      for (int field = 0; field < 9; field++)
        if (got[field] !== expected[band][field])
          fail($sformatf("pass %0d band %0d sum %0d is %0d, expected %0d",
                         pass, band, field, got[field], expected[band][field]));
    end
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [15:0] random_range();
    int choice;
    choice = $urandom_range(0, 9);
    if (choice == 0)
      return 16'd0;
    if (choice <= 3)
      return band_edge[$urandom_range(0, 2)] + 16'($urandom_range(0, 2)) - 16'd1;
    if (choice == 4)
      return 16'hFFFF;
    return 16'($urandom);
  endfunction

  function automatic logic [15:0] random_coordinate(input int spread);
    int choice;
    choice = $urandom_range(0, 19);
    if (choice == 0)
      return 16'h8000;
    if (choice == 1)
      return 16'h7FFF;
    if (spread == 0)
      return 16'($urandom);
    return 16'($signed($urandom_range(0, 2 * spread)) - spread);
  endfunction

  // Half the points sit at or next to the window edge of their band's plane
  function automatic logic [63:0] random_point(input int spread);
    logic [15:0] range;
    logic [15:0] x;
    logic [15:0] y;
    longint      z;
    longint      offset;
    int          band;

    range = random_range();
    x     = random_coordinate(spread);
    y     = random_coordinate(spread);
    z     = longint'($signed(random_coordinate(spread)));
    if ($urandom_range(0, 1) == 1) begin
      band   = band_of(longint'(range));
      offset = longint'(resid_thresh) + longint'($urandom_range(0, 1));
      if ($urandom_range(0, 1) == 1)
        offset = -offset;
      z = longint'($signed(plane[band].c)) + offset
          + ((longint'($signed(plane[band].a)) * longint'($signed(x))
            + longint'($signed(plane[band].b)) * longint'($signed(y))) >>> 14);
      if (z > 32767 || z < -32768)
        z = 0;
    end
    return {range, 16'(z), y, x};
  endfunction

  task automatic random_setup(input int pass);
    logic [15:0] edges [3];
    int          slope;
    for (int edge_index = 0; edge_index < 3; edge_index++)
      edges[edge_index] = 16'($urandom);
    // Mostly ordered edges, as software sets them
    if (pass % 5 != 4)
      edges.sort();
    band_edge[0] = edges[0];
    band_edge[1] = edges[1];
    band_edge[2] = edges[2];

    case (pass % 4)
      0: resid_thresh = 16'd0;
      1: resid_thresh = 16'hFFFF;
      default: resid_thresh = 16'($urandom_range(1, 400));
    endcase

    slope = (pass % 3 == 0) ? 32768 : 3000;
    for (int band = 0; band < 4; band++) begin
      plane[band].a = 16'($signed($urandom_range(0, 2 * slope - 1)) - slope);
      plane[band].b = 16'($signed($urandom_range(0, 2 * slope - 1)) - slope);
      plane[band].c = 16'($signed($urandom_range(0, 600)) - 300);
    end
  endtask

  task automatic run_pass(input int pass, input int words, input int spread);
    logic [63:0] point [2];
    random_setup(pass);
    for (int band = 0; band < 4; band++)
      for (int field = 0; field < 9; field++)
        expected[band][field] = 0;

    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;

    for (int sent = 0; sent < words; ) begin
      if ($urandom_range(0, 3) != 0) begin
        point[0] = random_point(spread);
        point[1] = random_point(spread);
        // Both returns in one band on some words
        if ($urandom_range(0, 3) == 0)
          point[1][63:48] = point[0][63:48];
        add_point(point[0]);
        add_point(point[1]);
        word_valid <= 1'b1;
        word       <= {point[1], point[0]};
        sent++;
      end else begin
        word_valid <= 1'b0;
        word       <= 'x;
      end
      @(posedge clk);
    end
    word_valid <= 1'b0;
    word       <= 'x;

    // Drain
    for (int wait_cycles = 0; ; wait_cycles++) begin
      @(posedge clk);
      if (busy !== 1'b1)
        break;
      if (wait_cycles > 8) begin
        fail("busy held after the drain");
        break;
      end
    end
    check_sums(pass);
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    void'($value$plusargs("inject_fault=%d", inject_fault));

    repeat (4) @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    if (busy !== 1'b0)
      fail("busy after reset");
    for (int band = 0; band < 4; band++)
      if (sums[band] !== '0)
        fail("sums not zero after reset");

    // Full-range points, then points near the sensor
    for (int pass = 0; pass < 120; pass++)
      run_pass(pass, $urandom_range(1, 700), (pass % 2 == 0) ? 0 : 2000);

    // A full refit pass of one lane, at the largest sums
    band_edge    = '{16'hFFFF, 16'hFFFF, 16'hFFFF};
    @(posedge clk);
    clear <= 1'b1;
    @(posedge clk);
    clear <= 1'b0;
    resid_thresh = 16'hFFFF;
    plane        = '0;
    for (int band = 0; band < 4; band++)
      for (int field = 0; field < 9; field++)
        expected[band][field] = 0;
    for (int sent = 0; sent < 512; sent++) begin
      add_point({16'd1, 16'h0000, 16'h8000, 16'h8000});
      add_point({16'd1, 16'h0000, 16'h8000, 16'h8000});
      word_valid <= 1'b1;
      word       <= {2{16'd1, 16'h0000, 16'h8000, 16'h8000}};
      @(posedge clk);
    end
    word_valid <= 1'b0;
    repeat (8) @(posedge clk);
    check_sums(999);

    $display("points %0d, taken %0d, taken at the window edge %0d, per band %0d %0d %0d %0d",
             points_seen, points_taken, taken_at_edge,
             band_hits[0], band_hits[1], band_hits[2], band_hits[3]);
    if (taken_at_edge < 100)
      fail("too few points at the window edge");
    for (int band = 0; band < 4; band++)
      if (band_hits[band] < 100)
        fail($sformatf("band %0d taken only %0d times", band, band_hits[band]));

    if (errors == 0)
      $display("PASS pcs_fit_lane_tb");
    else
      $error("FAIL pcs_fit_lane_tb: %0d errors", errors);
    $finish;
  end

endmodule
