// ============================================================================
// pcs_union_tb.sv
// Label stage and union engine cycles against the bound
// ============================================================================

`timescale 1ns/1ps

module pcs_union_tb;

  import pcs_tb_pkg::*;

  localparam int STIM_DEPTH   = 131072;
  localparam int REGS_DEPTH   = 512;
  localparam int MAX_SECTORS  = 64;

  // Union engine of the worst sector, and its label stage with the longest
  // pass of two cycles a ring. +union_bound=N lowers the first, to show that
  // the check fails.
  localparam int PASS_BOUND   = 2112;

  int     union_bound  = 5588;
  string  case_name    = "union_bound";
  string  cases_dir    = "tests/cases";
  real    watchdog_us  = 200.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Inputs change 20% into a cycle and outputs are read 20 ps before the
  // next rising edge, as in the top-level testbench.
  real     core_period     = 1.176;
  real     hclk_period     = 2.5;
  real     hclk_phase      = 0.731;
  bit      clocks_running  = 0;

  logic    core_clk        = 1'b0;
  logic    core_drive      = 1'b0;
  logic    core_sample     = 1'b0;
  longint  core_cycle      = 0;

  logic    hclk            = 1'b0;
  logic    hclk_drive      = 1'b0;
  logic    hclk_sample     = 1'b0;

  initial begin : core_clock
    real drive_at;
    real sample_at;

    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    drive_at  = 0.2 * core_period;
    sample_at = core_period - 0.02;
    clocks_running = 1;

    #(core_period / 2.0);
    forever begin
      core_clk    = 1'b1;
      core_sample = 1'b0;
      core_cycle++;
      #(drive_at) core_drive = 1'b1;
      #(core_period / 2.0 - drive_at);
      core_clk   = 1'b0;
      core_drive = 1'b0;
      #(sample_at - core_period / 2.0) core_sample = 1'b1;
      #(core_period - sample_at);
    end
  end

  initial begin : hclk_clock
    real drive_at;
    real sample_at;

    drive_at  = 0.2 * hclk_period;
    sample_at = hclk_period - 0.02;

    #(hclk_phase);
    forever begin
      hclk        = 1'b1;
      hclk_sample = 1'b0;
      #(drive_at) hclk_drive = 1'b1;
      #(hclk_period / 2.0 - drive_at);
      hclk       = 1'b0;
      hclk_drive = 1'b0;
      #(sample_at - hclk_period / 2.0) hclk_sample = 1'b1;
      #(hclk_period - sample_at);
    end
  end

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic         core_rst_n = 1'b0;
  logic         hresetn    = 1'b0;

  logic [31:0]  pts_tdata;
  logic [14:0]  pts_tuser;
  logic         pts_tlast;
  logic         pts_tvalid;
  logic         pts_tready;

  logic [63:0]  lbl_tdata;
  logic         lbl_tlast;
  logic         lbl_tvalid;
  logic         lbl_tready;

  logic [127:0] dsc_tdata;
  logic         dsc_tlast;
  logic         dsc_tvalid;
  logic         dsc_tready;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         irq;

  logic [15:0]  scan_out;

  pcs_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'h0000),
    .scan_out      (scan_out),
    .pts_tdata     (pts_tdata),
    .pts_tuser     (pts_tuser),
    .pts_tlast     (pts_tlast),
    .pts_tvalid    (pts_tvalid),
    .pts_tready    (pts_tready),
    .lbl_tdata     (lbl_tdata),
    .lbl_tlast     (lbl_tlast),
    .lbl_tvalid    (lbl_tvalid),
    .lbl_tready    (lbl_tready),
    .dsc_tdata     (dsc_tdata),
    .dsc_tlast     (dsc_tlast),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tready    (dsc_tready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq)
  );

  // ==========================================================================
  // Bench agents
  // ==========================================================================

  // Both streams are always ready, so the label stage is the engine's own.
  logic [1:0] core_sync  = 2'b00;
  logic       core_in_reset;
  bit         core_armed = 0;

  always @(posedge core_clk)
    core_sync <= {core_sync[0], core_rst_n};

  assign core_in_reset = !core_sync[1];

  pcs_tb_points u_points (
    .core_clk (core_clk),
    .sample   (core_sample),
    .drive    (core_drive),
    .tdata    (pts_tdata),
    .tuser    (pts_tuser),
    .tlast    (pts_tlast),
    .tvalid   (pts_tvalid),
    .tready   (pts_tready)
  );

  pcs_tb_ahb u_ahb (
    .hclk      (hclk),
    .sample    (hclk_sample),
    .drive     (hclk_drive),
    .hresetn   (hresetn),
    .hsel      (ahb_hsel),
    .haddr     (ahb_haddr),
    .htrans    (ahb_htrans),
    .hwrite    (ahb_hwrite),
    .hsize     (ahb_hsize),
    .hwdata    (ahb_hwdata),
    .hrdata    (ahb_hrdata),
    .hreadyout (ahb_hreadyout),
    .hresp     (ahb_hresp)
  );

  pcs_tb_stream_mon #(.NAME("lbl"), .WIDTH(64), .DEPTH(65536)) u_lbl (
    .core_clk (core_clk),
    .sample   (core_sample),
    .drive    (core_drive),
    .in_reset (core_in_reset),
    .armed    (core_armed),
    .cycle    (core_cycle),
    .tdata    (lbl_tdata),
    .tlast    (lbl_tlast),
    .tvalid   (lbl_tvalid),
    .tready   (lbl_tready)
  );

  pcs_tb_stream_mon #(.NAME("dsc"), .WIDTH(128), .DEPTH(16384)) u_dsc (
    .core_clk (core_clk),
    .sample   (core_sample),
    .drive    (core_drive),
    .in_reset (core_in_reset),
    .armed    (core_armed),
    .cycle    (core_cycle),
    .tdata    (dsc_tdata),
    .tlast    (dsc_tlast),
    .tvalid   (dsc_tvalid),
    .tready   (dsc_tready)
  );

  // ==========================================================================
  // Label stage probe
  // ==========================================================================

  // The stage runs from the cycle of lbl_start to the cycle in which the
  // merger leaves its pass phase (code 0) for the fold, and the pass from
  // lbl_start to the last label beat at the port. The union engine is busy
  // in a merger clock cycle of the pass phase in which its state is not idle
  // (code 0) or a queued union or new label waits for it. The merger's clock
  // is gated, so a cycle counts only with the gate's enable high.
  int     sectors_seen   = 0;
  bit     in_stage       = 0;
  longint stage_start    = 0;
  int     pass_cycles    [MAX_SECTORS];
  int     stage_cycles   [MAX_SECTORS];
  int     busy_cycles    [MAX_SECTORS];
  int     pass_sector    = 0;

  always @(posedge core_sample) begin
    if (core_armed && !core_in_reset) begin
      if (dut.lbl_start === 1'b1) begin
        if (sectors_seen == MAX_SECTORS)
          bench_fail($sformatf("case %s: more than %0d label passes", case_name, MAX_SECTORS));
        stage_start                = core_cycle;
        in_stage                   = 1;
        busy_cycles[sectors_seen]  = 0;
        pass_cycles[sectors_seen]  = 0;
        stage_cycles[sectors_seen] = 0;
        sectors_seen++;
      end else if (in_stage && dut.merger_clk_en === 1'b1) begin
        if (dut.u_merger.phase != 2'd0) begin
          stage_cycles[sectors_seen - 1] = int'(core_cycle - stage_start);
          in_stage                       = 0;
        end else if (dut.u_merger.union_state != 2'd0 || dut.u_merger.op_valid === 1'b1) begin
          busy_cycles[sectors_seen - 1]++;
        end
      end

      if (lbl_tvalid === 1'b1 && lbl_tready === 1'b1 && lbl_tlast === 1'b1) begin
        pass_cycles[pass_sector] = int'(core_cycle - stage_start);
        pass_sector++;
      end
    end
  end

  // ==========================================================================
  // Case player
  // ==========================================================================

  logic [159:0] stim [STIM_DEPTH];
  int           stim_count = 0;
  logic [43:0]  regs_expected [REGS_DEPTH];
  int           regs_count = 0;

  task automatic load_case();
    string path;
    int    file;

    path = {cases_dir, "/", case_name};
    file = $fopen({path, "/stim.hex"}, "r");
    if (file == 0)
      bench_fail($sformatf("case %s: cannot open %s/stim.hex", case_name, path));
    $fclose(file);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    $readmemh({path, "/stim.hex"}, stim);
    if (stim[0][159:156] !== 4'hF || stim[0][127:0] > 128'(STIM_DEPTH - 2))
      bench_fail($sformatf("case %s: stim.hex has no count record", case_name));
    stim_count = int'(stim[0][127:0]);
    if (stim[stim_count + 1] !== '1 || (stim_count > 0 && stim[stim_count] === '1))
      bench_fail($sformatf("case %s: stim.hex does not hold %0d records", case_name, stim_count));

    file = $fopen({path, "/regs.hex"}, "r");
    if (file == 0)
      bench_fail($sformatf("case %s: cannot open %s/regs.hex", case_name, path));
    $fclose(file);
    for (int i = 0; i < REGS_DEPTH; i++)
      regs_expected[i] = '1;
    $readmemh({path, "/regs.hex"}, regs_expected);
    if ($isunknown(regs_expected[0]) || regs_expected[0] > 44'(REGS_DEPTH - 2))
      bench_fail($sformatf("case %s: regs.hex has a bad count", case_name));
    regs_count = int'(regs_expected[0]);

    u_lbl.load({path, "/lbl.hex"}, case_name);
    u_dsc.load({path, "/dsc.hex"}, case_name);
    $display("case %s: %0d records, %0d label beats, %0d descriptor beats, %0d registers",
             case_name, stim_count, u_lbl.count, u_dsc.count, regs_count);
  endtask

  task automatic table_write(input bit table_select, input logic [7:0] word,
                             input logic [127:0] data);
    for (int k = 0; k < 4; k++)
      u_ahb.write(TABLE_DATA0 + 12'(4 * k), data[32 * k +: 32]);
    u_ahb.write(TABLE_CMD, TABLE_WRITE | {23'h0, table_select, word});
  endtask

  // IDLE counts only when it still reads 1 one status return later, because
  // a read just after it rises may predate the last beats.
  task automatic wait_idle();
    logic [31:0] status;
    bit          seen  = 0;
    realtime     start = $realtime;

    forever begin
      u_ahb.read(STATUS, status);
      if (status[1]) begin
        if (seen)
          break;
        seen = 1;
        u_ahb.cycles(44);
      end else begin
        seen = 0;
      end
      if ($realtime - start > 100000.0)
        bench_fail($sformatf("case %s: STATUS.IDLE not reached in 100 us", case_name));
    end
  endtask

  task automatic play();
    bit on_points = 0;

    for (int i = 1; i <= stim_count; i++) begin
      logic [3:0]   op;
      logic [27:0]  aux;
      logic [127:0] data;

      op   = stim[i][159:156];
      aux  = stim[i][155:128];
      data = stim[i][127:0];

      if (op == 4'd1) begin
        if (!on_points) begin
          @(posedge core_drive);
          on_points = 1;
        end
        u_points.send(data[31:0], aux[14:0], aux[15]);
        continue;
      end

      if (on_points) begin
        u_points.stop();
        on_points = 0;
      end
      case (op)
        4'd2: u_ahb.write(aux[11:0], data[31:0]);
        4'd3: table_write(aux[8], aux[7:0], data);
        4'd4: begin
          @(posedge core_drive);
          u_points.cycles(int'(aux));
        end
        4'd5: wait_idle();
        default:
          bench_fail($sformatf("case %s: record %0d has unknown op %0d", case_name, i, op));
      endcase
    end
    if (on_points)
      u_points.stop();
  endtask

  // ==========================================================================
  // Run
  // ==========================================================================

  task automatic report();
    int worst_stage = 0;
    int worst_busy  = 0;

    if (sectors_seen != u_dsc.sectors || pass_sector != sectors_seen)
      bench_fail($sformatf("case %s: %0d label passes, %0d label streams and %0d descriptor streams",
                           case_name, sectors_seen, pass_sector, u_dsc.sectors));
    for (int i = 0; i < sectors_seen; i++) begin
      $display("sector %0d: pass %0d cycles, label stage %0d cycles, union engine busy %0d cycles",
               i + 1, pass_cycles[i], stage_cycles[i], busy_cycles[i]);
      if (busy_cycles[i] > union_bound)
        bench_fail($sformatf("case %s sector %0d: union engine busy %0d cycles, bound %0d",
                             case_name, i + 1, busy_cycles[i], union_bound));
      if (stage_cycles[i] > PASS_BOUND + union_bound)
        bench_fail($sformatf("case %s sector %0d: label stage %0d cycles, bound %0d",
                             case_name, i + 1, stage_cycles[i], PASS_BOUND + union_bound));
      if (stage_cycles[i] > worst_stage)
        worst_stage = stage_cycles[i];
      if (busy_cycles[i] > worst_busy)
        worst_busy = busy_cycles[i];
    end
    $display("FIGURE label_stage_cycles %0d", worst_stage);
    $display("FIGURE union_busy_cycles %0d", worst_busy);
  endtask

  initial begin : main
    logic [31:0] status;
    longint      start;

    void'($value$plusargs("case=%s", case_name));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    void'($value$plusargs("union_bound=%d", union_bound));
    wait (clocks_running);
    $display("case %s, core_clk %.3f ns, hclk %.3f ns", case_name, core_period, hclk_period);

    load_case();
    repeat (20) @(posedge hclk_drive);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    core_armed = 1;
    for (int tries = 0; tries <= 100; tries++) begin
      if (tries == 100)
        bench_fail("STATUS.CORE_RESET still reads 1 after 100 reads");
      u_ahb.read(STATUS, status);
      if (!status[0])
        break;
    end

    play();
    start = core_cycle;
    while (!(u_lbl.done() && u_dsc.done())) begin
      @(posedge core_drive);
      if (core_cycle - start > 50000)
        bench_fail($sformatf("case %s: outputs stopped at label beat %0d of %0d, descriptor beat %0d of %0d",
                             case_name, u_lbl.index, u_lbl.count, u_dsc.index, u_dsc.count));
    end
    wait_idle();
    u_ahb.cycles(48);
    for (int i = 1; i <= regs_count; i++)
      u_ahb.expect_read(regs_expected[i][43:32], regs_expected[i][31:0], {"case ", case_name});
    u_ahb.expect_read(STATUS, STATUS_IDLE, {"STATUS at the end of case ", case_name});
    $display("case %s: %0d label beats, %0d descriptor beats and %0d registers match",
             case_name, u_lbl.index, u_dsc.index, regs_count);

    report();
    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: case %s still running after %.0f us", case_name, watchdog_us));
  end

endmodule
