// ============================================================================
// pcs_sector_seq_tb.sv
// Unit testbench of the sequencer with buffer and lanes
// ============================================================================

module pcs_sector_seq_tb #(
  parameter int NUM_LANES = 2
);
  import pcs_pkg::*;

  timeunit 1ps;
  timeprecision 1ps;

  localparam int SECTORS = 18;
  localparam int STEADY  = 6;

  // ==========================================================================
  // Design under test, buffer and lanes
  // ==========================================================================

  logic                              clk = 1'b0;
  logic                              rst_n = 1'b0;
  pcs_cfg_t                          cfg_shadow = '0;
  logic                              open_req = 1'b0;
  logic                              open_grant;
  pcs_cfg_t                          fill_cfg;
  logic                              fill_bank;
  logic                              close_valid = 1'b0;
  sector_info_t                      close_info = '0;
  sums_t [3:0]                       seed_sums = '0;
  logic                              seed_taken;
  logic                              ingest_open = 1'b0;
  logic                              stall = 1'b0;
  logic [1:0]                        malformed_inc = '0;
  logic                              fit_start;
  logic                              fit_bank;
  logic                              fit_last;
  logic                              fit_busy;
  logic [NUM_LANES-1:0]              lane_valid;
  logic [NUM_LANES-1:0][127:0]       lane_word;
  logic [NUM_LANES-1:0]              lane_clk_en;
  logic                              lane_clear;
  pcs_cfg_t                          fit_cfg;
  plane_t [3:0]                      fit_plane;
  logic [NUM_LANES-1:0]              lane_busy;
  sums_t [NUM_LANES-1:0][3:0]        lane_sums;
  logic                              solver_clk_en;
  logic                              solver_start;
  sums_t [3:0]                       solver_sums;
  plane_t [3:0]                      solver_default;
  logic                              solver_busy = 1'b0;
  logic                              solver_done = 1'b0;
  plane_t [3:0]                      solver_plane = '0;
  logic [3:0]                        solver_degenerate = '0;
  logic                              lbl_start;
  logic                              lbl_bank;
  pcs_cfg_t                          lbl_cfg;
  fit_result_t                       lbl_fit;
  sector_info_t                      lbl_info;
  logic                              lbl_release;
  logic                              lbl_done = 1'b0;
  logic                              ev_overflow = 1'b0;
  logic                              ev_sector_done = 1'b0;
  logic                              out_empty = 1'b1;
  pcs_status_t                       status;
  logic [3:0]                        core_event;

  logic                              wr_en = 1'b0;
  logic [1:0]                        wr_macro = '0;
  logic [7:0]                        wr_addr = '0;
  logic [127:0]                      wr_data = '0;
  logic                              lbl_rd_en = 1'b0;
  logic [9:0]                        lbl_rd_word = '0;
  logic [127:0]                      lbl_rd_data;
  logic [NUM_LANES-1:0]              lane_clk;
  logic                              solver_clk;

  always #588 clk = !clk;

  pcs_sector_seq #(.NUM_LANES(NUM_LANES)) dut (.*);

  pcs_sector_buf #(.NUM_LANES(NUM_LANES)) u_buf (
    .clk         (clk),
    .rst_n       (rst_n),
    .wr_en       (wr_en),
    .wr_bank     (fill_bank),
    .wr_macro    (wr_macro),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .fit_start   (fit_start),
    .fit_bank    (fit_bank),
    .fit_last    (fit_last),
    .fit_busy    (fit_busy),
    .lane_valid  (lane_valid),
    .lane_word   (lane_word),
    .lbl_rd_en   (lbl_rd_en),
    .lbl_rd_bank (lbl_bank),
    .lbl_rd_word (lbl_rd_word),
    .lbl_rd_data (lbl_rd_data)
  );

  for (genvar lane = 0; lane < NUM_LANES; lane++) begin : g_lane
    pcs_clock_gate u_gate (
      .clk     (clk),
      .en      (lane_clk_en[lane]),
      .test_en (1'b0),
      .gclk    (lane_clk[lane])
    );

    pcs_fit_lane u_lane (
      .clk          (lane_clk[lane]),
      .rst_n        (rst_n),
      .clear        (lane_clear),
      .word_valid   (lane_valid[lane]),
      .word         (lane_word[lane]),
      .band_edge    (fit_cfg.band_edge),
      .resid_thresh (fit_cfg.resid_thresh),
      .plane        (fit_plane),
      .sums         (lane_sums[lane]),
      .busy         (lane_busy[lane])
    );
  end

  pcs_clock_gate u_solver_gate (
    .clk     (clk),
    .en      (solver_clk_en),
    .test_en (1'b0),
    .gclk    (solver_clk)
  );

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Sector records
  // ==========================================================================

  pcs_cfg_t     sector_cfg       [SECTORS];
  sector_info_t sector_info      [SECTORS];
  sums_t [3:0]  sector_seed      [SECTORS];
  logic [127:0] sector_word      [SECTORS][1024];
  int           sector_bank      [SECTORS];
  int           sector_close     [SECTORS];
  plane_t [3:0] sector_plane     [SECTORS];
  logic [3:0]   sector_degenerate[SECTORS];
  logic [3:0]   sector_seed_degenerate[SECTORS];
  logic [11:0]  sector_points    [SECTORS][4];

  function automatic pcs_cfg_t random_cfg();
    pcs_cfg_t    cfg;
    logic [15:0] edges [3];
    cfg = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
           $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    for (int index = 0; index < 3; index++)
      edges[index] = 16'($urandom_range(100, 6000));
    edges.sort();
    for (int index = 0; index < 3; index++)
      cfg.band_edge[index] = edges[index];
    cfg.resid_thresh = 16'($urandom_range(10, 300));
    cfg.enable       = 1'b1;
    return cfg;
  endfunction

  function automatic logic [63:0] random_point();
    logic [15:0] range;
    range = ($urandom_range(0, 15) == 0) ? 16'd0 : 16'($urandom_range(1, 8000));
    return {range, 16'($signed($urandom_range(0, 600)) - 300),
            16'($signed($urandom_range(0, 8000)) - 4000), 16'($signed($urandom_range(0, 8000)) - 4000)};
  endfunction

  function automatic sums_t [3:0] random_sums();
    sums_t [3:0] sums;
    for (int band = 0; band < 4; band++)
      sums[band] = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom,
                    $urandom, $urandom};
    return sums;
  endfunction

  // Refit sums of a sector against the planes of the solve before
  function automatic sums_t [3:0] refit_sums(input int sector, input plane_t [3:0] plane);
    sums_t [3:0] sums;
    pcs_cfg_t    cfg;
    logic [63:0] point;
    longint      x;
    longint      y;
    longint      z;
    longint      h;
    int          band;
    cfg  = sector_cfg[sector];
    sums = '0;
    for (int word = 0; word < 1024; word++) begin
      for (int half = 0; half < 2; half++) begin
        point = sector_word[sector][word][64*half +: 64];
        if (point[63:48] == 16'd0)
          continue;
        band = point[63:48] < cfg.band_edge[0] ? 0 :
               point[63:48] < cfg.band_edge[1] ? 1 :
               point[63:48] < cfg.band_edge[2] ? 2 : 3;
        x = longint'($signed(point[15:0]));
        y = longint'($signed(point[31:16]));
        z = longint'($signed(point[47:32]));
        h = z - (longint'($signed(plane[band].c))
                 + ((longint'($signed(plane[band].a)) * x + longint'($signed(plane[band].b)) * y) >>> 14));
        if (h > longint'(cfg.resid_thresh) || h < -longint'(cfg.resid_thresh))
          continue;
        sums[band].n   += 12'd1;
        sums[band].sx  += 28'(x);
        sums[band].sy  += 28'(y);
        sums[band].sz  += 28'(z);
        sums[band].sxx += 43'(x * x);
        sums[band].sxy += 43'(x * y);
        sums[band].syy += 43'(y * y);
        sums[band].sxz += 43'(x * z);
        sums[band].syz += 43'(y * z);
      end
    end
    return sums;
  endfunction

  // ==========================================================================
  // Ingest model
  // ==========================================================================

  int        sectors_opened = 0;
  int        sectors_planned = 0;
  int        open_gap = 0;
  int        write_percent = 50;
  logic      stress = 1'b0;
  int        fill_sector = -1;
  int        fill_count = 0;
  logic      seed_held = 1'b0;
  pcs_cfg_t  cfg_before;

  always @(posedge clk) begin
    cfg_before <= cfg_shadow;
    close_valid <= 1'b0;
    wr_en       <= 1'b0;
    if (rst_n) begin
      if (seed_taken) begin
        if (!seed_held)
          fail("seed_taken without a closed sector");
        seed_held <= 1'b0;
        seed_sums <= random_sums();
      end

      if (open_req && open_grant) begin
        fill_sector   = sectors_opened;
        fill_count    = 0;
        open_req     <= 1'b0;
        ingest_open  <= 1'b1;
        sector_cfg[fill_sector]  = cfg_before;
        sector_bank[fill_sector] = int'(fill_bank);
        if (stress)
          write_percent = $urandom_range(30, 100);
        if (fill_cfg !== cfg_before)
          fail("fill_cfg is not the shadow at the grant");
        sectors_opened++;
      end else if (open_grant) begin
        fail("open_grant without open_req");
      end else if (fill_sector < 0 && !open_req && !seed_held && sectors_opened < sectors_planned) begin
        if (open_gap > 0)
          open_gap--;
        else
          open_req <= 1'b1;
      end

      if (fill_sector >= 0) begin
        if (fill_cfg !== sector_cfg[fill_sector] || int'(fill_bank) != sector_bank[fill_sector])
          fail("fill_cfg or fill_bank changed during the fill");
        if (fill_count == 1024) begin
          sector_info[fill_sector] = {$urandom, $urandom};
          sector_seed[fill_sector] = random_sums();
          close_valid <= 1'b1;
          close_info  <= sector_info[fill_sector];
          seed_sums   <= sector_seed[fill_sector];
          seed_held   <= 1'b1;
          ingest_open <= 1'b0;
          fill_sector = -1;
          if (stress)
            open_gap = $urandom_range(0, 3);
        end else if ($urandom_range(1, 100) <= write_percent) begin
          sector_word[fill_sector][fill_count] = {random_point(), random_point()};
          wr_en    <= 1'b1;
          wr_macro <= 2'(fill_count / 256);
          wr_addr  <= 8'(fill_count % 256);
          wr_data  <= sector_word[fill_sector][fill_count];
          fill_count++;
        end
      end
    end
  end

  // ==========================================================================
  // Solver model
  // ==========================================================================

  int           solver_latency = 150;
  int           solver_count = 0;
  sums_t [3:0]  solver_latched;
  plane_t [3:0] default_latched;

  always @(posedge solver_clk) begin
    logic degenerate;
    if (!rst_n) begin
      solver_busy  <= 1'b0;
      solver_done  <= 1'b0;
      solver_count <= 0;
    end else if (solver_start) begin
      if (solver_busy)
        fail("solver_start while the solver is busy");
      if (stress)
        solver_latency = $urandom_range(2, 150);
      solver_latched  = solver_sums;
      default_latched = solver_default;
      solver_busy    <= 1'b1;
      solver_count   <= 1;
    end else if (solver_done) begin
      solver_done <= 1'b0;
      solver_busy <= 1'b0;
    end else if (solver_busy) begin
      if (solver_sums !== solver_latched || solver_default !== default_latched)
        fail("solver inputs changed during the solve");
      solver_count <= solver_count + 1;
      if (solver_count == solver_latency - 1) begin
        solver_done <= 1'b1;
        // Degenerate bands take the default plane, as the solver does
        for (int band = 0; band < 4; band++) begin
          degenerate = $urandom_range(0, 6) == 0;
          solver_degenerate[band] <= degenerate;
          if (degenerate)
            solver_plane[band] <= default_latched[band];
          else
            solver_plane[band] <= {16'($signed($urandom_range(0, 200)) - 100),
                                   16'($signed($urandom_range(0, 4000)) - 2000),
                                   16'($signed($urandom_range(0, 4000)) - 2000)};
        end
      end
    end
  end

  // ==========================================================================
  // Fit checks and solver gaps
  // ==========================================================================

  int fit_sector = -1;
  int fit_pass = 0;
  int fit_queue [$];
  int seed_cycle = 0;
  int last_read_cycle = 0;
  int gap = 0;
  int gap_max = 0;
  int gap_seed_max = 0;
  int gap_pass_max = 0;
  int fit_cycles_max = 0;
  int fit_cycles_min = 1 << 30;
  int seed_wait_max = 0;
  int degenerate_sectors = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      if (close_valid) begin
        fit_queue.push_back(sectors_opened - 1);
        sector_close[sectors_opened - 1] = cycle;
      end

      if (seed_taken) begin
        if (fit_sector >= 0)
          fail("seed taken while another sector fits");
        fit_sector = fit_queue.pop_front();
        fit_pass   = 0;
        seed_cycle = cycle;
        if (cycle - sector_close[fit_sector] > seed_wait_max)
          seed_wait_max = cycle - sector_close[fit_sector];
        if (int'(fit_bank) != sector_bank[fit_sector])
          fail("fit bank is not the sector's bank");
      end

      if (solver_start) begin
        if (fit_sector < 0)
          fail("solver_start without a fitting sector");
        else if (fit_pass == 0 && solver_sums !== sector_seed[fit_sector])
          fail($sformatf("sector %0d seed solve does not get the seed sums", fit_sector));
        else if (fit_pass > 0 && solver_sums !== refit_sums(fit_sector, sector_plane[fit_sector]))
          fail($sformatf("sector %0d pass %0d sums differ from the model", fit_sector, fit_pass));
        if (solver_default !== sector_cfg[fit_sector].default_plane)
          fail("solver default plane is not the sector's");
      end

      if (fit_last)
        last_read_cycle = cycle;

      if (solver_done && fit_sector >= 0) begin
        gap = (fit_pass == 0) ? cycle - seed_cycle + 1 : cycle - last_read_cycle;
        if (gap > gap_max)
          gap_max = gap;
        if (fit_pass == 0 && gap > gap_seed_max)
          gap_seed_max = gap;
        if (fit_pass > 0 && gap > gap_pass_max)
          gap_pass_max = gap;
        sector_plane[fit_sector] = solver_plane;
        if (fit_pass == 0)
          sector_seed_degenerate[fit_sector] = solver_degenerate;
        if (fit_pass == 3) begin
          sector_degenerate[fit_sector] = solver_degenerate;
          if (solver_degenerate != 4'd0)
            degenerate_sectors++;
          for (int band = 0; band < 4; band++)
            sector_points[fit_sector][band] = solver_latched[band].n;
          if (seed_cycle == sector_close[fit_sector] + 1) begin
            if (cycle - sector_close[fit_sector] > fit_cycles_max)
              fit_cycles_max = cycle - sector_close[fit_sector];
            if (cycle - sector_close[fit_sector] < fit_cycles_min)
              fit_cycles_min = cycle - sector_close[fit_sector];
          end
          fit_sector = -1;
        end
        fit_pass++;
      end
    end
  end

  // ==========================================================================
  // Label side model
  // ==========================================================================

  int           label_next = 0;
  int           label_sector = -1;
  int           label_left = 0;
  int           fold_left = -1;
  int           label_min = 50;
  int           label_max = 1500;
  int           fold_max = 300;
  int           label_reads = 0;
  int           read_sector [$];
  int           read_word [$];
  logic [1:0]   read_due = '0;
  int           sectors_done = 0;
  logic         label_release = 1'b0;
  logic         extra_release = 1'b0;

  // +bad_release adds a release with no bank in label, which the design's
  // assertion must reject
  assign lbl_release = label_release || extra_release;

  always @(posedge clk) begin
    int word;
    label_release  <= 1'b0;
    lbl_done       <= 1'b0;
    ev_sector_done <= 1'b0;
    lbl_rd_en      <= 1'b0;
    if (rst_n) begin
      // Read data two cycles after each request
      if (read_due[1]) begin
        if (lbl_rd_data !== sector_word[read_sector[0]][read_word[0]])
          fail($sformatf("label read of sector %0d word %0d differs", read_sector[0], read_word[0]));
        void'(read_sector.pop_front());
        void'(read_word.pop_front());
        label_reads++;
      end
      read_due <= {read_due[0], lbl_rd_en};

      if (lbl_start) begin
        if (label_sector >= 0)
          fail("lbl_start during a label pass");
        if (fold_left >= 0)
          fail("lbl_start before lbl_done");
        label_sector = label_next;
        label_next++;
        if (int'(lbl_bank) != sector_bank[label_sector])
          fail($sformatf("sector %0d starts its label pass in the wrong bank", label_sector));
        if (lbl_cfg !== sector_cfg[label_sector])
          fail($sformatf("sector %0d lbl_cfg is not its own copy", label_sector));
        if (lbl_info !== sector_info[label_sector])
          fail($sformatf("sector %0d lbl_info differs", label_sector));
        if (lbl_fit.plane !== sector_plane[label_sector])
          fail($sformatf("sector %0d final planes differ", label_sector));
        if (lbl_fit.degenerate !== sector_degenerate[label_sector]
            || lbl_fit.seed_degenerate !== sector_seed_degenerate[label_sector])
          fail($sformatf("sector %0d degenerate flags differ", label_sector));
        for (int band = 0; band < 4; band++)
          if (lbl_fit.points[band] !== sector_points[label_sector][band])
            fail($sformatf("sector %0d band %0d points differ", label_sector, band));
        if (status.idle !== 1'b0)
          fail("idle during a label start");
        label_left = $urandom_range(label_min, label_max);
      end else if (label_sector >= 0) begin
        if (label_left > 0) begin
          label_left--;
          if ($urandom_range(0, 3) == 0) begin
            word = $urandom_range(0, 1023);
            lbl_rd_en   <= 1'b1;
            lbl_rd_word <= 10'(word);
            read_sector.push_back(label_sector);
            read_word.push_back(word);
          end
        end else begin
          label_release <= 1'b1;
          label_sector = -1;
          fold_left    = $urandom_range(0, fold_max);
        end
      end

      if (fold_left == 0) begin
        lbl_done       <= 1'b1;
        ev_sector_done <= 1'b1;
        sectors_done++;
        fold_left = -1;
      end else if (fold_left > 0) begin
        fold_left--;
      end
    end
  end

  // ==========================================================================
  // Counters and events
  // ==========================================================================

  int stall_seen = 0;
  int malformed_seen = 0;
  int malformed_beats = 0;
  int overflow_seen = 0;
  int event_count [4] = '{0, 0, 0, 0};

  always @(posedge clk) begin
    stall         <= $urandom_range(0, 9) == 0;
    malformed_inc <= ($urandom_range(0, 19) == 0) ? 2'($urandom_range(1, 3)) : 2'd0;
    ev_overflow   <= $urandom_range(0, 49) == 0;
    if (rst_n) begin
      stall_seen      += int'(stall);
      malformed_seen  += int'(malformed_inc);
      malformed_beats += int'(malformed_inc != 2'd0);
      overflow_seen   += int'(ev_overflow);
      for (int bit_index = 0; bit_index < 4; bit_index++)
        event_count[bit_index] += int'(core_event[bit_index]);
      if ($isunknown({open_grant, fill_bank, seed_taken, fit_start, fit_bank, lane_clk_en, lane_clear,
                      solver_clk_en, solver_start, lbl_start, lbl_bank, status, core_event}))
        fail("control output unknown");
    end
  end

  // ==========================================================================
  // Sequence
  // ==========================================================================

  int done_base = 0;
  int reset_count = 0;

  task automatic wait_sectors(input int timeout);
    for (int waited = 0; sectors_done < sectors_planned; waited++) begin
      @(posedge clk);
      if ($urandom_range(0, 499) == 0)
        cfg_shadow <= random_cfg();
      if (waited > timeout) begin
        fail($sformatf("%0d of %0d sectors done", sectors_done, sectors_planned));
        break;
      end
    end
  endtask

  // Core reset in mid-traffic: the sectors in flight are lost, the models
  // start again with the next sector and the counters start from zero.
  task automatic reset_mid_traffic();
    rst_n <= 1'b0;
    repeat (34) @(posedge clk);
    if (open_grant !== 1'b0 || seed_taken !== 1'b0 || fit_start !== 1'b0 || solver_start !== 1'b0
        || lbl_start !== 1'b0 || lane_clk_en !== '1 || solver_clk_en !== 1'b1 || status.idle !== 1'b1)
      fail("outputs not at rest during reset");
    sectors_planned -= sectors_opened - sectors_done;
    sectors_opened   = sectors_done;
    label_next       = sectors_done;
    done_base        = sectors_done;
    fill_sector      = -1;
    fit_sector       = -1;
    label_sector     = -1;
    fold_left        = -1;
    fit_queue.delete();
    read_sector.delete();
    read_word.delete();
    read_due         = '0;
    open_req         = 1'b0;
    ingest_open      = 1'b0;
    seed_held        = 1'b0;
    gap_max          = 0;
    stall_seen       = 0;
    malformed_seen   = 0;
    malformed_beats  = 0;
    overflow_seen    = 0;
    degenerate_sectors = 0;
    event_count      = '{0, 0, 0, 0};
    reset_count++;
    rst_n <= 1'b1;
  endtask

  int bad_release = 0;

  initial begin
    void'($value$plusargs("solver_latency=%d", solver_latency));
    void'($value$plusargs("bad_release=%d", bad_release));

    cfg_shadow = random_cfg();
    repeat (34) @(posedge clk);
    rst_n <= 1'b1;
    repeat (2) @(posedge clk);
    if (open_grant !== 1'b0 || lbl_start !== 1'b0 || solver_start !== 1'b0 || status.idle !== 1'b1)
      fail("outputs not at rest after reset");

    // Steady stream: 2,048-cycle fills, slowest solver, typical label side
    write_percent = 50;
    label_min     = 1190;
    label_max     = 1190;
    fold_max      = 256;
    sectors_planned = STEADY;
    wait_sectors(40000);

    // Stress: fills of 1,024 to 3,400 cycles, random solver latency, label
    // passes from 10 to 4,000 cycles
    stress    = 1'b1;
    label_min = 10;
    label_max = 4000;
    fold_max  = 600;
    sectors_planned += SECTORS - STEADY;
    for (int waited = 0; waited < 100000; waited++) begin
      @(posedge clk);
      if (sectors_done >= STEADY + 3 && fit_sector >= 0 && fit_pass == 2 && fill_sector >= 0)
        break;
    end
    reset_mid_traffic();
    wait_sectors(200000);

    if (bad_release != 0) begin
      extra_release <= 1'b1;
      @(posedge clk);
      extra_release <= 1'b0;
      @(posedge clk);
    end

    // Idle follows the output streams
    out_empty <= 1'b0;
    repeat (3) @(posedge clk);
    if (status.idle !== 1'b0)
      fail("idle while the outputs hold data");
    out_empty <= 1'b1;
    repeat (3) @(posedge clk);

    // Totals
    if (status.sector_count != 32'(sectors_done - done_base) || event_count[EV_SECTOR_DONE] != sectors_done - done_base)
      fail("sector count differs");
    if (status.overflow_count != 32'(overflow_seen) || event_count[EV_OVERFLOW] != overflow_seen)
      fail("overflow count differs");
    if (status.malformed_count != 32'(malformed_seen) || event_count[EV_MALFORMED] != malformed_beats)
      fail("malformed count differs");
    if (status.stall_count != 32'(stall_seen))
      fail("stall count differs");
    if (event_count[EV_DEGENERATE] != degenerate_sectors)
      fail("degenerate events differ");
    if (status.solve_gap_max != 32'(gap_max))
      fail($sformatf("solve_gap_max %0d, measured %0d", status.solve_gap_max, gap_max));
    if (status.idle !== 1'b1)
      fail("not idle at the end");
    if (gap_max > 160)
      fail($sformatf("solver gap %0d over 160 cycles", gap_max));
    if (label_reads < 1000)
      fail("too few label reads");
    if (reset_count != 1)
      fail("the reset in mid-traffic did not happen");

    $display("lanes %0d: sectors %0d, label reads %0d, degenerate sectors %0d", NUM_LANES,
             sectors_done, label_reads, degenerate_sectors);
    $display("fit cycles from close to the last plane: %0d to %0d", fit_cycles_min, fit_cycles_max);
    $display("steady sector period %0d cycles",
             (sector_close[STEADY - 1] - sector_close[1]) / (STEADY - 2));
    $display("solver gap: seed %0d, refit %0d, largest seed wait %0d", gap_seed_max, gap_pass_max,
             seed_wait_max);

    if (errors == 0)
      $display("PASS pcs_sector_seq_tb");
    else
      $error("FAIL pcs_sector_seq_tb: %0d errors", errors);
    $finish;
  end

endmodule
