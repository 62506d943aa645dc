// ============================================================================
// pcs_tb.sv
// Self-checking top-level testbench of pcs_top
// ============================================================================

`timescale 1ns/1ps

module pcs_tb;

  import pcs_tb_pkg::*;

  localparam real MIN_RESET_NS      = 40.0;
  localparam int  MIN_RESET_HCLK    = 16;
  localparam int  STIM_DEPTH        = 131072;
  localparam int  REGS_DEPTH        = 512;

  string  test         = "workload";
  int     seed         = 1;
  string  cases_dir    = "tests/cases";
  real    watchdog_us  = 200.0;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // Each clock has a drive point 20% into the cycle, where the bench changes
  // inputs, and a sample point 20 ps before the next rising edge, where it
  // reads outputs, so no bench access races a clock edge.
  real     core_period     = 1.176;
  real     hclk_period     = 2.5;
  real     hclk_phase      = 0.731;
  bit      clocks_running  = 0;

  logic    core_clk        = 1'b0;
  logic    core_drive      = 1'b0;
  logic    core_sample     = 1'b0;
  longint  core_cycle      = 0;
  realtime core_edge_time  = 0;

  logic    hclk            = 1'b0;
  logic    hclk_drive      = 1'b0;
  logic    hclk_sample     = 1'b0;
  longint  hclk_cycle      = 0;
  realtime hclk_edge_time  = 0;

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
      core_edge_time = $realtime;
      core_clk       = 1'b1;
      core_sample    = 1'b0;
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
      hclk_edge_time = $realtime;
      hclk           = 1'b1;
      hclk_sample    = 1'b0;
      hclk_cycle++;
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

  logic         core_rst_n = 1'b1;
  logic         hresetn    = 1'b1;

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

  // Model of the two-flop core reset synchronizer: the core is in reset from
  // the second core_clk edge after core_rst_n falls to the second edge after
  // it rises.
  logic [1:0] core_sync    = 2'b11;
  logic       core_in_reset;
  logic       hreset_seen  = 1'b0;
  bit         core_armed   = 0;
  bit         hclk_armed   = 0;

  always @(posedge core_clk)
    core_sync <= {core_sync[0], core_rst_n};

  assign core_in_reset = !core_sync[1];

  always @(posedge hclk)
    hreset_seen <= !hresetn;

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
  // Port checks in every run
  // ==========================================================================

  // Checks start once a reset has acted, because the flops start unknown.
  // Handshakes high at the last sample before a core reset reaches the core,
  // so that reset_core can show that its resets cut live transfers.
  logic [2:0] handshakes_last = 3'b000;
  logic [2:0] handshakes_cut  = 3'b000;
  logic       was_in_reset    = 1'b0;

  always @(posedge core_sample) begin
    if (core_in_reset && !was_in_reset)
      handshakes_cut = handshakes_cut | handshakes_last;
    handshakes_last = {pts_tready === 1'b1, lbl_tvalid === 1'b1, dsc_tvalid === 1'b1};
    was_in_reset    = core_in_reset;
  end

  always @(posedge core_sample) begin
    if (core_in_reset)
      core_armed = 1;
    if (core_armed) begin
      if ($isunknown({pts_tready, lbl_tvalid, dsc_tvalid}))
        bench_fail($sformatf("stream handshake unknown at core cycle %0d: pts_tready %b lbl_tvalid %b dsc_tvalid %b",
                             core_cycle, pts_tready, lbl_tvalid, dsc_tvalid));
      if (core_in_reset && (pts_tready || lbl_tvalid || dsc_tvalid))
        bench_fail($sformatf("stream handshake high with the core in reset at core cycle %0d: pts_tready %b lbl_tvalid %b dsc_tvalid %b",
                             core_cycle, pts_tready, lbl_tvalid, dsc_tvalid));
    end
  end

  always @(posedge hclk_sample) begin
    if (hreset_seen)
      hclk_armed = 1;
    if (hclk_armed) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp, irq}))
        bench_fail($sformatf("AHB control output unknown at hclk cycle %0d: hreadyout %b hresp %b irq %b",
                             hclk_cycle, ahb_hreadyout, ahb_hresp, irq));
      if (hreset_seen && !hresetn && (!ahb_hreadyout || ahb_hresp || irq))
        bench_fail($sformatf("during hresetn at hclk cycle %0d: hreadyout %b hresp %b irq %b, expected 1 0 0",
                             hclk_cycle, ahb_hreadyout, ahb_hresp, irq));
    end
  end

  // The handshakes come from registers, so they change only at core_clk
  // edges, and irq only at hclk edges.
  initial begin : edge_check
    forever begin
      @(pts_tready or lbl_tvalid or dsc_tvalid);
      if (core_armed && $realtime != core_edge_time)
        bench_fail($sformatf("stream handshake changed at %.3f ns, away from a core_clk edge", $realtime));
    end
  end

  initial begin : irq_edge_check
    forever begin
      @(irq);
      if (hclk_armed && $realtime != hclk_edge_time)
        bench_fail($sformatf("irq changed at %.3f ns, away from an hclk edge", $realtime));
    end
  end

  // ==========================================================================
  // Sector open time
  // ==========================================================================

  // The workload arms this watch before its first sector, once STATUS.IDLE
  // reads 1. It stands down without a verdict when the turnaround leaves the
  // case of a fixed open time, for instance on a bus access, which could
  // change ENABLE or start a table command.
  localparam int OPEN_STALLS = 14;

  typedef enum {OPEN_OFF, OPEN_FIRST, OPEN_LAST, OPEN_NEXT, OPEN_STALL} open_state_t;

  open_state_t open_state    = OPEN_OFF;
  logic [11:0] open_sector   = '0;
  longint      open_end      = 0;
  int          open_wait     = 0;
  int          open_stalls   = 0;
  bit          open_measured = 0;
  string       open_skipped  = "no sector turnaround was seen";

  function automatic void open_stand_down(input string reason);
    open_state   = OPEN_OFF;
    open_skipped = reason;
  endfunction

  always @(posedge core_sample) begin : open_watch
    logic       taken;
    logic [2:0] column;
    logic [7:0] position;

    taken    = pts_tvalid === 1'b1 && pts_tready === 1'b1;
    column   = pts_tuser[2:0];
    position = {pts_tdata[22:16], pts_tdata[23]};

    if (open_state != OPEN_OFF && (u_ahb.busy || core_in_reset))
      open_stand_down("a bus access or core reset came during the sector");

    case (open_state)
      OPEN_FIRST, OPEN_LAST:
        if (taken) begin
          if (open_state == OPEN_FIRST) begin
            open_sector = pts_tuser[14:3];
            open_state  = OPEN_LAST;
          end
          if (pts_tuser[14:3] != open_sector)
            open_stand_down("a beat of another sector closed the sector");
          else if (column == 3'd7 && pts_tlast && position == 8'd255) begin
            open_end   = core_cycle;
            open_state = OPEN_NEXT;
          end else if (column == 3'd7 && (pts_tlast || position == 8'd255))
            open_stand_down("column 7 did not end with pts_tlast at position 255");
        end

      // The next sector must start at column 0, position 0, to avoid a fill
      OPEN_NEXT: begin
        open_wait = int'(core_cycle - open_end);
        if (pts_tvalid !== 1'b1 || column != 3'd0 || position != 8'd0)
          open_stand_down("the next sector did not follow back to back from column 0, position 0");
        else if (pts_tready === 1'b1) begin
          open_stalls = 0;
          open_state  = OPEN_STALL;
        end
      end

      OPEN_STALL:
        if (pts_tvalid !== 1'b1)
          open_stand_down("pts_tvalid fell while the next sector opened");
        else if (pts_tready !== 1'b1)
          open_stalls++;
        else begin
          open_state    = OPEN_OFF;
          open_measured = 1;
          if (open_wait != 1 || open_stalls != OPEN_STALLS)
            bench_fail($sformatf("sector open after core cycle %0d: next sector's first beat taken %0d cycles after the last beat, expected 1, then pts_tready 0 for %0d cycles, expected %0d",
                                 open_end, open_wait, open_stalls, OPEN_STALLS));
          $display("sector open: next sector's first beat taken in the cycle after the last beat, then pts_tready 0 for %0d cycles",
                   open_stalls);
        end

      default: ;
    endcase
  end

  // ==========================================================================
  // Cases
  // ==========================================================================

  logic [159:0] stim [STIM_DEPTH];
  int           stim_count   = 0;
  logic [9:0]   other_word   = '0;
  logic [127:0] last_table   = '0;
  logic [43:0]  regs_expected [REGS_DEPTH];
  int           regs_count   = 0;
  string        case_name    = "";

  task automatic load_case(input string name);
    string path;
    int    file;
    int    corrupt_beat;

    path = {cases_dir, "/", name};
    case_name = name;

    file = $fopen({path, "/stim.hex"}, "r");
    if (file == 0)
      bench_fail($sformatf("case %s: cannot open %s/stim.hex", name, path));
    $fclose(file);
    for (int i = 0; i < STIM_DEPTH; i++)
      stim[i] = '1;
    $readmemh({path, "/stim.hex"}, stim);
    if (stim[0][159:156] !== 4'hF || stim[0][127:0] > 128'(STIM_DEPTH - 2))
      bench_fail($sformatf("case %s: stim.hex has no count record", name));
    stim_count = int'(stim[0][127:0]);
    if (stim_count > 0 && stim[stim_count] === '1)
      bench_fail($sformatf("case %s: stim.hex holds fewer records than %0d", name, stim_count));
    if (stim[stim_count + 1] !== '1)
      bench_fail($sformatf("case %s: stim.hex holds more records than %0d", name, stim_count));

    // TABLE_DATA holds the last table word loaded, and other_word names a
    // loaded word with other contents.
    for (int i = 1; i <= stim_count; i++)
      if (stim[i][159:156] == 4'd3)
        last_table = stim[i][127:0];
    for (int i = 1; i <= stim_count; i++)
      if (stim[i][159:156] == 4'd3 && stim[i][127:0] != last_table)
        other_word = stim[i][137:128];

    file = $fopen({path, "/regs.hex"}, "r");
    if (file == 0)
      bench_fail($sformatf("case %s: cannot open %s/regs.hex", name, path));
    $fclose(file);
    for (int i = 0; i < REGS_DEPTH; i++)
      regs_expected[i] = '1;
    $readmemh({path, "/regs.hex"}, regs_expected);
    if ($isunknown(regs_expected[0]) || regs_expected[0] > 44'(REGS_DEPTH - 2))
      bench_fail($sformatf("case %s: regs.hex has a bad count", name));
    regs_count = int'(regs_expected[0]);
    if (regs_count > 0 && regs_expected[regs_count] === '1)
      bench_fail($sformatf("case %s: regs.hex holds fewer lines than %0d", name, regs_count));
    if (regs_expected[regs_count + 1] !== '1)
      bench_fail($sformatf("case %s: regs.hex holds more lines than %0d", name, regs_count));

    u_lbl.load({path, "/lbl.hex"}, name);
    u_dsc.load({path, "/dsc.hex"}, name);

    // Deliberate corruption, used to show that the comparison fails
    if ($value$plusargs("corrupt_lbl=%d", corrupt_beat))
      u_lbl.corrupt(corrupt_beat);
    if ($value$plusargs("corrupt_dsc=%d", corrupt_beat))
      u_dsc.corrupt(corrupt_beat);

    $display("case %s: %0d records, %0d label beats, %0d descriptor beats, %0d registers",
             name, stim_count, u_lbl.count, u_dsc.count, regs_count);
  endtask

  // ==========================================================================
  // Register access
  // ==========================================================================

  // Last value that the stimulus wrote to each configuration register, so
  // that the registers can be put back after an hresetn.
  logic [31:0] written [logic [11:0]];
  bit          ahb_hold = 0;

  task automatic bus_write(input logic [11:0] address, input logic [31:0] value);
    wait (!ahb_hold);
    u_ahb.write(address, value);
    if (address == CTRL)
      written[address] = value & ~CTRL_COMMIT;
    else if (address != IRQ_STATUS && address < TABLE_CMD)
      written[address] = value;
  endtask

  task automatic table_write(input bit table_select, input logic [7:0] word,
                             input logic [127:0] data);
    for (int k = 0; k < 4; k++)
      bus_write(TABLE_DATA0 + 12'(4 * k), data[32 * k +: 32]);
    bus_write(TABLE_CMD, TABLE_WRITE | {23'h0, table_select, word});
  endtask

  task automatic table_read(input bit table_select, input logic [7:0] word,
                            output logic [127:0] data);
    logic [31:0] value;
    bus_write(TABLE_CMD, {23'h0, table_select, word});
    for (int k = 0; k < 4; k++) begin
      u_ahb.read(TABLE_DATA0 + 12'(4 * k), value);
      data[32 * k +: 32] = value;
    end
  endtask

  // A value read just after STATUS.IDLE rises may predate the last beats, so
  // IDLE counts only when it still reads 1 after one full status return.
  task automatic wait_idle();
    logic [31:0] status;
    bit          seen  = 0;
    realtime     start = $realtime;

    forever begin
      wait (!ahb_hold);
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
        bench_fail($sformatf("case %s: STATUS.IDLE not reached in 100 us (STATUS 0x%08h)",
                             case_name, status));
    end
  endtask

  task automatic wait_core_running();
    logic [31:0] status;
    for (int tries = 0; tries < 100; tries++) begin
      u_ahb.read(STATUS, status);
      if (!status[0])
        return;
    end
    bench_fail("STATUS.CORE_RESET still reads 1 after 100 reads");
  endtask

  task automatic expect_pts_ready(input logic value, input int cycles_allowed, input string what);
    for (int i = 0; i < cycles_allowed; i++) begin
      @(posedge core_sample);
      if (pts_tready === value)
        return;
    end
    bench_fail($sformatf("%s: pts_tready not %b within %0d core cycles", what, value, cycles_allowed));
  endtask

  task automatic expect_irq(input logic value, input int cycles_allowed, input string what);
    for (int i = 0; i < cycles_allowed; i++) begin
      @(posedge hclk_sample);
      if (irq === value)
        return;
    end
    bench_fail($sformatf("%s: irq not %b within %0d hclk cycles", what, value, cycles_allowed));
  endtask

  // Counters and STATUS are left out, because a status return may already
  // have refreshed them, and so is IRQ_STATUS while events can occur.
  task automatic check_reset_values(input string what, input logic [11:0] except,
                                    input bit events_possible);
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      if (REGISTERS[i].access == CNT || REGISTERS[i].address == except)
        continue;
      if (events_possible && REGISTERS[i].access == W1C)
        continue;
      u_ahb.expect_read(REGISTERS[i].address, REGISTERS[i].reset, what);
    end
    u_ahb.expect_read(TABLE_CMD, 32'h0, what);
    for (int k = 0; k < 4; k++)
      if (TABLE_DATA0 + 12'(4 * k) != except)
        u_ahb.expect_read(TABLE_DATA0 + 12'(4 * k), 32'h0, what);
  endtask

  // ==========================================================================
  // Stimulus player
  // ==========================================================================

  int stim_index = 0;

  task automatic play(input int first, input int last);
    bit on_points = 0;

    for (int i = first; i < last; i++) begin
      logic [159:0] record;
      logic [3:0]   op;
      logic [27:0]  aux;
      logic [127:0] data;

      record = stim[i + 1];
      op     = record[159:156];
      aux    = record[155:128];
      data   = record[127:0];
      stim_index = i;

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
        4'd2: bus_write(aux[11:0], data[31:0]);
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
    stim_index = last;
  endtask

  // The interrupt flags that the expected descriptor stream implies: a header
  // with degenerate bands, overflow points, filled positions or dropped beats.
  function automatic logic [31:0] expected_flags();
    logic [31:0] flags  = 32'h0;
    bit          header = 1;

    for (int i = 1; i <= u_dsc.count; i++) begin
      logic [128:0] beat;
      beat = u_dsc.expected[i];
      if (header) begin
        flags[0] = 1'b1;
        if (beat[95:80] != 0)
          flags[1] = 1'b1;
        if (beat[111:96] != 0 || beat[127:112] != 0)
          flags[2] = 1'b1;
        if (beat[16:13] != 0)
          flags[3] = 1'b1;
      end
      header = beat[128];
    end
    return flags;
  endfunction

  task automatic finish_case(input bit skip_irq_status);
    longint      start = core_cycle;
    logic [31:0] gap;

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
    if (!skip_irq_status)
      u_ahb.expect_read(IRQ_STATUS, expected_flags(), {"IRQ_STATUS at the end of case ", case_name});
    u_ahb.read(SOLVE_GAP_MAX, gap);
    if (gap > SOLVE_GAP_LIMIT)
      bench_fail($sformatf("case %s: SOLVE_GAP_MAX %0d exceeds %0d cycles", case_name, gap, SOLVE_GAP_LIMIT));

    $display("case %s: %0d label beats, %0d descriptor beats and %0d registers match, solver gap %0d",
             case_name, u_lbl.index, u_dsc.index, regs_count, gap);
  endtask

  task automatic play_case(input string name, input bit skip_irq_status);
    load_case(name);
    play(0, stim_count);
    finish_case(skip_irq_status);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Both resets are low from time 0 and held past the minimum length.
  task automatic power_on_reset();
    repeat (MIN_RESET_HCLK + 4) @(posedge hclk_drive);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    wait_core_running();
  endtask

  task automatic pulse_hresetn();
    hresetn = 1'b0;
    repeat (MIN_RESET_HCLK) @(posedge hclk_drive);
    hresetn = 1'b1;
  endtask

  task automatic pulse_core_reset();
    core_rst_n = 1'b0;
    #(MIN_RESET_NS);
    core_rst_n = 1'b1;
  endtask

  task automatic park_agents();
    u_ahb.park();
    u_ahb.busy = 0;
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  task automatic run_case(input string name);
    power_on_reset();
    play_case(name, 0);
  endtask

  // --------------------------------------------------------------------------
  // Workload and throughput
  // --------------------------------------------------------------------------

  task automatic run_workload();
    int          sectors;
    longint      span;
    real         per_column;
    int          first_beat;
    logic [31:0] status;

    power_on_reset();
    load_case("workload");

    // No beat has been sent since the reset, so a STATUS.IDLE of 1 read after
    // the configuration still holds when the first sector opens.
    first_beat = 0;
    while (first_beat < stim_count && stim[first_beat + 1][159:156] != 4'd1)
      first_beat++;
    play(0, first_beat);
    u_ahb.read(STATUS, status);
    if (status[1])
      open_state = OPEN_FIRST;
    else
      open_skipped = $sformatf("STATUS read 0x%08h before the first sector", status);
    play(first_beat, stim_count);
    finish_case(0);
    if (!open_measured)
      bench_fail({"workload: sector open time not measured, ", open_skipped});

    sectors = u_dsc.sectors;
    if (sectors < 8)
      bench_fail($sformatf("workload has %0d sectors, the throughput figure needs 8", sectors));
    for (int i = 1; i < sectors; i++)
      $display("sector %0d ended %0d core cycles after sector %0d", i + 1,
               u_dsc.sector_end[i] - u_dsc.sector_end[i - 1], i);

    // From the end of the second sector to the end of the last
    span       = u_dsc.sector_end[sectors - 1] - u_dsc.sector_end[1];
    per_column = real'(span) / real'(8 * (sectors - 2));
    $display("steady state: %0d core cycles over %0d sectors, %.2f cycles per column",
             span, sectors - 2, per_column);
    $display("FIGURE cycles_per_column %0d", int'($ceil(per_column)));
  endtask

  // --------------------------------------------------------------------------
  // Backpressure
  // --------------------------------------------------------------------------

  task automatic run_backpressure();
    string name = "bp";

    void'($value$plusargs("case=%s", name));
    power_on_reset();
    u_lbl.set_ready(READY_RANDOM, seed * 3 + 1);
    u_dsc.set_ready(READY_RANDOM, seed * 5 + 2);
    u_points.gaps        = new(seed * 7 + 3);
    u_points.gap_percent = 20;
    play_case(name, 0);
  endtask

  // --------------------------------------------------------------------------
  // Registers, tables and AHB rules
  // --------------------------------------------------------------------------

  task automatic run_tables();
    random_source draw = new(seed);
    logic [31:0]  value;
    logic [31:0]  status;
    logic [127:0] words [2][6];
    logic [7:0]   addresses [6] = '{8'd0, 8'd1, 8'd85, 8'd170, 8'd254, 8'd255};
    logic [127:0] data;
    bit           error;
    bit           cut;

    power_on_reset();

    // Reset values
    check_reset_values("reset value", 12'hFFF, 0);
    u_ahb.expect_read(STATUS, STATUS_IDLE, "STATUS after reset");
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (REGISTERS[i].access == CNT && REGISTERS[i].address != STATUS)
        u_ahb.expect_read(REGISTERS[i].address, 32'h0, "counter after reset");

    // Writable bits
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      register_t entry;
      entry = REGISTERS[i];
      if (entry.access != RW)
        continue;
      if (entry.address == CTRL) begin
        u_ahb.write(CTRL, ~CTRL_COMMIT);
        u_ahb.expect_read(CTRL, CTRL_ENABLE, "CTRL without COMMIT");
      end else begin
        u_ahb.write(entry.address, 32'hFFFF_FFFF);
        u_ahb.expect_read(entry.address, entry.mask, "writable bits");
        value = draw.next();
        u_ahb.write(entry.address, value);
        u_ahb.expect_read(entry.address, value & entry.mask, "written value");
      end
      u_ahb.write(entry.address, entry.reset);
    end
    for (int k = 0; k < 4; k++) begin
      value = draw.next();
      u_ahb.write(TABLE_DATA0 + 12'(4 * k), value);
      u_ahb.expect_read(TABLE_DATA0 + 12'(4 * k), value, "TABLE_DATA");
    end

    // Read-only and unmapped addresses
    for (int i = 0; i < REGISTER_COUNT; i++) begin
      logic [31:0] expected;
      if (REGISTERS[i].access == RO)
        expected = REGISTERS[i].reset;
      else if (REGISTERS[i].address == STATUS)
        expected = STATUS_IDLE;
      else if (REGISTERS[i].access == CNT)
        expected = 32'h0;
      else
        continue;
      u_ahb.write(REGISTERS[i].address, 32'hFFFF_FFFF);
      u_ahb.expect_read(REGISTERS[i].address, expected, "read-only register after a write");
    end
    for (int i = 0; i < $size(UNMAPPED); i++) begin
      u_ahb.expect_read(UNMAPPED[i], 32'h0, "unmapped address");
      u_ahb.write(UNMAPPED[i], 32'hFFFF_FFFF);
      u_ahb.expect_read(UNMAPPED[i], 32'h0, "unmapped address after a write");
    end
    u_ahb.write(RUN_BREAK, 32'hFFFF_FFFF);
    u_ahb.expect_read(RUN_BREAK, 32'h0000_FFFF, "RUN_BREAK reserved bits");
    u_ahb.expect_read(RUN_SCALE, 32'h0, "RUN_SCALE after a RUN_BREAK write");
    u_ahb.write(RUN_BREAK, 32'h0000_0032);

    // Address bits [1:0] are ignored
    u_ahb.expect_read(12'h003, ID_VALUE, "ID at byte 3");
    u_ahb.write(IRQ_ENABLE + 12'h2, 32'h5);
    u_ahb.expect_read(IRQ_ENABLE, 32'h5, "IRQ_ENABLE written at byte 2");
    u_ahb.write(IRQ_ENABLE, 32'h0);

    // A read in the cycle after a write sees the written value
    u_ahb.write_then_read(BAND_EDGE1, 32'h0000_1234, BAND_EDGE1, 0, value);
    if (value !== 32'h0000_1234)
      bench_fail($sformatf("read right after a write returned 0x%08h, expected 0x00001234", value));
    u_ahb.write(BAND_EDGE1, 32'h0000_0FA0);

    // Sizes other than 32 bits end with ERROR and write nothing
    u_ahb.write(IRQ_ENABLE, 32'h3);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      u_ahb.transfer(1, IRQ_ENABLE, 32'hC, 3'(size), value, error, cut);
      if (!error)
        bench_fail($sformatf("write of size %0d ended with OKAY", size));
      u_ahb.transfer(0, ID, 32'h0, 3'(size), value, error, cut);
      if (!error)
        bench_fail($sformatf("read of size %0d ended with OKAY", size));
    end
    u_ahb.expect_read(IRQ_ENABLE, 32'h3, "IRQ_ENABLE after writes of other sizes");
    u_ahb.write(IRQ_ENABLE, 32'h0);

    // Commit, COMMIT reads 0
    u_ahb.write(CTRL, CTRL_ENABLE | CTRL_COMMIT);
    u_ahb.expect_read(CTRL, CTRL_ENABLE, "CTRL after a commit");
    expect_pts_ready(1'b1, 64, "after a commit with ENABLE");
    u_ahb.write(CTRL, CTRL_COMMIT);
    u_ahb.expect_read(CTRL, 32'h0, "CTRL after a commit");
    expect_pts_ready(1'b0, 64, "after a commit without ENABLE");

    // Table words, both tables, read back in another order
    for (int t = 0; t < 2; t++)
      for (int w = 0; w < 6; w++) begin
        words[t][w] = {draw.next(), draw.next(), draw.next(), draw.next()};
        table_write(t[0], addresses[w], words[t][w]);
        u_ahb.expect_read(TABLE_CMD, TABLE_WRITE | {23'h0, t[0], addresses[w]}, "TABLE_CMD after a write command");
      end
    words[0][2] = {draw.next(), draw.next(), draw.next(), draw.next()};
    table_write(0, addresses[2], words[0][2]);
    for (int w = 5; w >= 0; w--)
      for (int t = 1; t >= 0; t--) begin
        table_read(t[0], addresses[w], data);
        if (data !== words[t][w])
          bench_fail($sformatf("table %0d word %0d: expected 0x%032h got 0x%032h",
                               t, addresses[w], words[t][w], data));
        u_ahb.expect_read(TABLE_CMD, {23'h0, t[0], addresses[w]}, "TABLE_CMD after a read command");
      end

    // A table command of another size does nothing
    u_ahb.transfer(1, TABLE_CMD, 32'h0000_0100, 3'd1, value, error, cut);
    if (!error)
      bench_fail("TABLE_CMD write of size 1 ended with OKAY");
    for (int k = 0; k < 4; k++)
      u_ahb.expect_read(TABLE_DATA0 + 12'(4 * k), words[0][0][32 * k +: 32], "TABLE_DATA after a refused command");

    // Interrupts from a short run of sectors, with the last descriptors held
    load_case("short");
    fork
      play(0, stim_count);
      check_idle_with_descriptors();
    join
    finish_case(0);
    u_ahb.write(IRQ_ENABLE, 32'h0);
    u_ahb.read(IRQ_STATUS, status);
    if (!status[0])
      bench_fail($sformatf("IRQ_STATUS 0x%08h without SECTOR_DONE after the short case", status));
    expect_irq(1'b0, 4, "no interrupt enabled");
    for (int b = 0; b < 4; b++) begin
      if (!status[b])
        continue;
      u_ahb.write(IRQ_ENABLE, 32'(1) << b);
      expect_irq(1'b1, 4, $sformatf("IRQ_STATUS bit %0d enabled", b));
      u_ahb.write(IRQ_STATUS, 32'h0);
      u_ahb.write(IRQ_STATUS, ~(32'(1) << b) & 32'hF & ~status);
      u_ahb.expect_read(IRQ_STATUS, status, "IRQ_STATUS after writing 0 and unset bits");
      expect_irq(1'b1, 1, "interrupt held");
      u_ahb.write(IRQ_STATUS, 32'(1) << b);
      status[b] = 1'b0;
      u_ahb.expect_read(IRQ_STATUS, status, "IRQ_STATUS after clearing one flag");
      expect_irq(1'b0, 4, $sformatf("IRQ_STATUS bit %0d cleared", b));
      u_ahb.write(IRQ_ENABLE, 32'h0);
    end
    u_ahb.expect_read(IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing every flag");
  endtask

  // STATUS.IDLE must stay 0 while the last descriptor beat waits for
  // dsc_tready, with no sector open, every bank free and the fold done.
  task automatic check_idle_with_descriptors();
    logic [31:0] status;
    longint      start;

    wait (u_dsc.index >= u_dsc.count - 1);
    u_dsc.set_ready(READY_HOLD, 1);
    start = core_cycle;
    do begin
      @(posedge core_sample);
      if (core_cycle - start > 20000)
        bench_fail("the last descriptor beat never came");
    end while (dsc_tvalid !== 1'b1);
    if (u_dsc.done())
      bench_fail("the descriptor stream ended before it could be held");

    ahb_hold = 1;
    wait (!u_ahb.busy);
    u_ahb.cycles(48);
    for (int i = 0; i < 4; i++) begin
      u_ahb.read(STATUS, status);
      if (status[1])
        bench_fail($sformatf("STATUS.IDLE reads 1 with descriptor beat %0d of %0d waiting",
                             u_dsc.index, u_dsc.count));
      u_ahb.cycles(10);
    end
    ahb_hold = 0;
    u_dsc.set_ready(READY_ALWAYS, 1);
  endtask

  // --------------------------------------------------------------------------
  // Core reset in mid-traffic
  // --------------------------------------------------------------------------

  // Each reset falls at its own place in the traffic and its own offset into
  // the core_clk cycle.
  task automatic run_reset_core();
    real         offsets  [4] = '{0.1, 0.3, 0.6, 0.9};
    string       triggers [4] = '{"label beat 300", "descriptor beat 3", "point beat 1000", "label beat 1500"};
    logic [31:0] status;
    bit          error;
    bit          cut;
    logic [31:0] unused;
    realtime     fall;

    power_on_reset();
    load_case("short");

    for (int k = 0; k < 4; k++) begin
      u_lbl.restart();
      u_dsc.restart();
      u_points.sent = 0;

      // The player runs on until the reset reaches the core, so the beat
      // that it holds then is the next one in order and is never taken.
      fork
        begin : traffic
          play(0, stim_count);
        end
      join_none
      case (k)
        0:       wait (u_lbl.transfers >= 300 || stim_index >= stim_count);
        1:       wait (u_dsc.transfers >= 3 || stim_index >= stim_count);
        2:       wait (u_points.sent >= 1000 || stim_index >= stim_count);
        default: wait (u_lbl.transfers >= 1500 || stim_index >= stim_count);
      endcase
      if (stim_index >= stim_count)
        bench_fail($sformatf("reset_core: the short case ended before %s", triggers[k]));

      // Fall at the offset, hold the minimum length
      @(posedge core_clk);
      #(offsets[k] * core_period);
      fall = $realtime;
      $display("reset_core: core_rst_n falls %.1f of a cycle after a core_clk edge, at %s",
               offsets[k], triggers[k]);
      fork
        begin
          pulse_core_reset();
          u_points.stop();
        end
        begin
          wait (core_in_reset);
          disable traffic;
          park_agents();
          u_lbl.checking = 0;
          u_dsc.checking = 0;
        end
        begin
          u_ahb.cycles(5);
          u_ahb.read(STATUS, status);
          if (!status[0])
            bench_fail($sformatf("STATUS.CORE_RESET reads 0 %.1f ns into the core reset", $realtime - fall));
          u_ahb.transfer(1, TABLE_CMD, {22'h0, other_word}, 3'd2, unused, error, cut);
          if (!error)
            bench_fail("table command issued during the core reset ended with OKAY");
          $display("reset_core: command refused after %0d wait states, %.1f ns into the reset",
                   u_ahb.wait_states, $realtime - fall);
        end
      join

      // Commit in the first hclk cycle after the core reset ends
      if (!core_in_reset)
        $display("reset_core: the refused command ended after the core reset, so the commit is late");
      wait (!core_in_reset);
      u_ahb.transfer(1, CTRL, CTRL_ENABLE | CTRL_COMMIT, 3'd2, unused, error, cut);
      if (error) begin
        $display("reset_core: first-cycle commit ended with ERROR, hclk still saw the reset");
        wait_core_running();
        u_ahb.write(CTRL, CTRL_ENABLE | CTRL_COMMIT);
      end
      expect_pts_ready(1'b1, 64, "commit after the core reset");
      u_ahb.cycles(48);
      u_ahb.expect_read(STATUS, STATUS_IDLE, "STATUS after the core reset");

      // The refused read command is never carried out.
      for (int i = 0; i < 4; i++)
        u_ahb.expect_read(TABLE_DATA0 + 12'(4 * i), last_table[32 * i +: 32],
                          "TABLE_DATA after a table command refused during a core reset");
    end

    if (handshakes_cut != 3'b111)
      bench_fail($sformatf("reset_core: the resets never cut a live handshake (pts_tready, lbl_tvalid, dsc_tvalid seen %b)",
                           handshakes_cut));

    // Fresh sectors after the last reset
    u_ahb.cycles(48);
    u_ahb.write(IRQ_STATUS, 32'hF);
    u_lbl.restart();
    u_dsc.restart();
    play(0, stim_count);
    finish_case(0);
  endtask

  // --------------------------------------------------------------------------
  // AHB reset in mid-traffic
  // --------------------------------------------------------------------------

  task automatic ahb_reset_in_traffic(input string where);
    logic [31:0] value;

    ahb_hold = 1;
    wait (!u_ahb.busy);
    @(posedge hclk_drive);
    $display("reset_ahb: hresetn at %s", where);
    hresetn = 1'b0;
    repeat (MIN_RESET_HCLK) @(posedge hclk_drive);

    // Write and read back in the first cycle after the reset
    hresetn = 1'b1;
    u_ahb.write_then_read(TABLE_DATA0, 32'hA5C3_0F96, TABLE_DATA0, 1, value);
    if (value !== 32'hA5C3_0F96)
      bench_fail($sformatf("read after the first-cycle write returned 0x%08h", value));

    check_reset_values("reset value after hresetn", TABLE_DATA0, 1);

    foreach (written[address])
      u_ahb.write(address, written[address]);
    ahb_hold = 0;
  endtask

  task automatic run_reset_ahb();
    power_on_reset();
    load_case("short");
    fork
      play(0, stim_count);
      begin
        wait (u_points.sent >= 1000);
        ahb_reset_in_traffic("point beat 1000");
        wait (u_lbl.transfers >= 400);
        ahb_reset_in_traffic("label beat 400");
      end
    join

    // Events while hresetn was low are not recorded, so IRQ_STATUS is not
    // compared.
    finish_case(1);
  endtask

  // --------------------------------------------------------------------------
  // Both resets from a random start, and resets cutting crossings
  // --------------------------------------------------------------------------

  task automatic cut_with_reset(input bit core, input int offset);
    repeat (offset) @(posedge hclk_drive);
    if (core)
      pulse_core_reset();
    else
      pulse_hresetn();
  endtask

  task automatic cut_table_writes(random_source draw);
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] data;
    logic [31:0]  value;
    bit           error;
    bit           cut;
    int           span;
    int           outcome [3] = '{0, 0, 0};

    table_write(0, 8'd250, 128'h0);
    span = u_ahb.wait_states + 3;
    if (span > 60)
      bench_fail($sformatf("table write takes %0d wait states", u_ahb.wait_states));

    for (int side = 0; side < 2; side++)
      for (int offset = 0; offset <= span; offset++) begin
        bit          core;
        bit          table_select;
        logic [7:0]  word;

        core         = side[0];
        table_select = offset[0];
        word         = 8'(64 * side + offset);
        old_word     = {draw.next(), draw.next(), draw.next(), draw.next()};
        new_word     = {draw.next(), draw.next(), draw.next(), draw.next()};
        table_write(table_select, word, old_word);
        for (int k = 0; k < 4; k++)
          bus_write(TABLE_DATA0 + 12'(4 * k), new_word[32 * k +: 32]);

        fork
          u_ahb.transfer(1, TABLE_CMD, TABLE_WRITE | {23'h0, table_select, word}, 3'd2, value, error, cut);
          begin
            @(posedge hclk_drive);
            cut_with_reset(core, offset);
          end
        join
        wait_core_running();

        u_ahb.expect_read(TABLE_DATA0, core ? new_word[31:0] : 32'h0, "TABLE_DATA0 after a reset");
        table_read(table_select, word, data);
        if (data !== old_word && data !== new_word)
          bench_fail($sformatf("%s %0d cycles into a table write: word %0d reads 0x%032h, old 0x%032h, new 0x%032h",
                               core ? "core reset" : "hresetn", offset, word, data, old_word, new_word));
        if (!cut && !error && data !== new_word)
          bench_fail($sformatf("table write ended with OKAY before a %s but word %0d kept its old value",
                               core ? "core reset" : "hresetn", word));
        if (core) begin
          logic [127:0] again;
          u_ahb.cycles(40);
          table_read(table_select, word, again);
          if (again !== data)
            bench_fail($sformatf("table write cut by a core reset took effect later: word %0d read 0x%032h, then 0x%032h",
                                 word, data, again));
        end
        outcome[(data === new_word) ? 1 : 0]++;
        if (error)
          outcome[2]++;
      end
    $display("reset_both: %0d table writes cut, %0d kept the old word, %0d took the new, %0d ended with ERROR",
             2 * (span + 1), outcome[0], outcome[1], outcome[2]);
  endtask

  task automatic cut_commits();
    logic [31:0] value;
    bit          error;
    bit          cut;
    int          span;

    u_ahb.write(CTRL, CTRL_ENABLE | CTRL_COMMIT);
    span = u_ahb.wait_states + 3;
    if (span > 60)
      bench_fail($sformatf("commit takes %0d wait states", u_ahb.wait_states));

    for (int side = 0; side < 2; side++)
      for (int offset = 0; offset <= span; offset++) begin
        bit          core;
        logic [31:0] threshold;

        core      = side[0];
        threshold = 32'h100 + 32'(offset);
        u_ahb.write(CTRL, CTRL_COMMIT);
        expect_pts_ready(1'b0, 64, "commit without ENABLE");
        u_ahb.write(MERGE_THRESH, threshold);

        fork
          u_ahb.transfer(1, CTRL, CTRL_ENABLE | CTRL_COMMIT, 3'd2, value, error, cut);
          begin
            @(posedge hclk_drive);
            cut_with_reset(core, offset);
          end
        join
        wait_core_running();

        if (core) begin
          u_ahb.expect_read(CTRL, CTRL_ENABLE, "CTRL after a core reset");
          u_ahb.expect_read(MERGE_THRESH, threshold, "MERGE_THRESH after a core reset");
          repeat (100) begin
            @(posedge core_sample);
            if (pts_tready !== 1'b0)
              bench_fail($sformatf("pts_tready rose after a core reset %0d cycles into a commit", offset));
          end
        end else begin
          u_ahb.expect_read(CTRL, 32'h0, "CTRL after hresetn");
          u_ahb.expect_read(MERGE_THRESH, 32'h32, "MERGE_THRESH after hresetn");
          if (!cut && !error)
            expect_pts_ready(1'b1, 64, "commit ended with OKAY before hresetn");
        end
      end
    u_ahb.write(CTRL, CTRL_COMMIT);
    expect_pts_ready(1'b0, 64, "commit without ENABLE");
    $display("reset_both: %0d commits cut", 2 * (span + 1));
  endtask

  // STALL_COUNT gives a counter value of known size: every cycle in which
  // pts_tvalid is 1 while ENABLE is 0 adds one.
  task automatic make_stalls(input int count);
    @(posedge core_drive);
    u_points.tdata  = 32'h0000_0001;
    u_points.tuser  = 15'h0000;
    u_points.tlast  = 1'b0;
    u_points.tvalid = 1'b1;
    repeat (count) @(posedge core_drive);
    u_points.tvalid = 1'b0;
  endtask

  // Reads STALL_COUNT until it shows final_value. Any other value must lie
  // between low and high.
  task automatic poll_counter(input logic [31:0] final_value, input logic [31:0] low,
                              input logic [31:0] high, input string what);
    logic [31:0] value;
    for (int tries = 0; tries < 60; tries++) begin
      u_ahb.read(STALL_COUNT, value);
      if (value === final_value)
        return;
      if (value < low || value > high)
        bench_fail($sformatf("%s: STALL_COUNT reads 0x%08h, expected 0x%08h to 0x%08h or 0x%08h",
                             what, value, low, high, final_value));
    end
    bench_fail($sformatf("%s: STALL_COUNT never returned 0x%08h", what, final_value));
  endtask

  task automatic cut_status_returns();
    logic [31:0] base;
    logic [31:0] total;

    u_ahb.cycles(48);
    u_ahb.read(STALL_COUNT, base);
    make_stalls(37);
    total = base + 32'd37;
    poll_counter(total, base, total, "stalls before hresetn");

    // The return of the last read is the reference for the offsets, so
    // together they cover every cycle of a return period up to 41 cycles.
    for (int offset = 0; offset < 42; offset++) begin
      u_ahb.cycles(offset);
      pulse_hresetn();
      poll_counter(total, 32'h0, 32'h0, $sformatf("hresetn %0d cycles after a status return", offset));
    end

    for (int offset = 0; offset < 42; offset++) begin
      u_ahb.cycles(48);
      u_ahb.read(STALL_COUNT, base);
      make_stalls(20 + offset);
      total = base + 32'(20 + offset);
      poll_counter(total, base, total, "stalls before a core reset");
      u_ahb.cycles(offset);
      pulse_core_reset();
      poll_counter(32'h0, total, total, $sformatf("core reset %0d cycles after a status return", offset));
      wait_core_running();
    end
    $display("reset_both: 84 status returns cut");
  endtask

  task automatic run_reset_both();
    random_source draw = new(seed);
    logic [31:0]  value;

    // Both pins start high, so the flops hold whatever they powered up with.
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    u_ahb.cycles(8 + draw.below(40));
    core_rst_n = 1'b0;
    hresetn    = 1'b0;
    repeat (MIN_RESET_HCLK) @(posedge hclk_drive);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;

    u_ahb.write_then_read(IRQ_ENABLE, 32'h5, IRQ_ENABLE, 1, value);
    if (value !== 32'h5)
      bench_fail($sformatf("IRQ_ENABLE read after the first-cycle write returned 0x%08h", value));
    u_ahb.write(IRQ_ENABLE, 32'h0);
    check_reset_values("reset value after both resets", 12'hFFF, 0);
    wait_core_running();
    u_ahb.cycles(48);
    u_ahb.expect_read(STATUS, STATUS_IDLE, "STATUS after both resets");
    for (int i = 0; i < REGISTER_COUNT; i++)
      if (REGISTERS[i].access == CNT && REGISTERS[i].address != STATUS)
        u_ahb.expect_read(REGISTERS[i].address, 32'h0, "counter after both resets");

    cut_table_writes(draw);
    cut_commits();
    cut_status_returns();

    // Sectors after all the cuts. The review scenes use every label 1 to 254
    // in a union, so a label register that kept its power-up value shows.
    u_ahb.cycles(48);
    u_ahb.write(IRQ_STATUS, 32'hF);
    play_case("review_scenes", 0);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", cases_dir));
    void'($value$plusargs("watchdog_us=%f", watchdog_us));

    if (test != "reset_both") begin
      core_rst_n = 1'b0;
      hresetn    = 1'b0;
    end
    wait (clocks_running);
    $display("test %s, seed %0d, core_clk %.3f ns, hclk %.3f ns", test, seed, core_period, hclk_period);

    case (test)
      "workload":      run_workload();
      "review_scenes": run_case("review_scenes");
      "overflow":      run_case("overflow");
      "malformed":     run_case("malformed");
      "config":        run_case("config");
      "degenerate":    run_case("degenerate");
      "backpressure":  run_backpressure();
      "tables":        run_tables();
      "reset_core":    run_reset_core();
      "reset_ahb":     run_reset_ahb();
      "reset_both":    run_reset_both();
      default:         bench_fail($sformatf("unknown test %s", test));
    endcase

    $display("BENCH PASS");
    $finish;
  end

  initial begin : watchdog
    wait (clocks_running);
    #(watchdog_us * 1000.0);
    bench_fail($sformatf("watchdog: test %s still running after %.0f us", test, watchdog_us));
  end

endmodule
