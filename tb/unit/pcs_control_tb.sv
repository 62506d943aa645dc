// ============================================================================
// pcs_control_tb.sv
// Register file and clock crossing testbench
// ============================================================================

module pcs_control_tb;
  import pcs_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int HCLK_HALF_PS      = 1250;
  localparam int RESET_HCLK_CYCLES = 16;
  localparam int RESET_PS          = 40000;
  localparam int BUS_TIMEOUT       = 400;
  localparam int RETURN_LIMIT      = 40;

  localparam logic [11:0] ADDR_ID              = 12'h000;
  localparam logic [11:0] ADDR_CTRL            = 12'h004;
  localparam logic [11:0] ADDR_IRQ_STATUS      = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] ADDR_STATUS          = 12'h010;
  localparam logic [11:0] ADDR_SECTOR_COUNT    = 12'h014;
  localparam logic [11:0] ADDR_OVERFLOW_COUNT  = 12'h018;
  localparam logic [11:0] ADDR_MALFORMED_COUNT = 12'h01C;
  localparam logic [11:0] ADDR_STALL_COUNT     = 12'h020;
  localparam logic [11:0] ADDR_SOLVE_GAP_MAX   = 12'h024;
  localparam logic [11:0] ADDR_MOUNT_HEIGHT    = 12'h040;
  localparam logic [11:0] ADDR_INTENSITY_MIN   = 12'h060;
  localparam logic [11:0] ADDR_BAND_EDGE0      = 12'h064;
  localparam logic [11:0] ADDR_BAND_EDGE1      = 12'h068;
  localparam logic [11:0] ADDR_SEED_HEIGHT     = 12'h070;
  localparam logic [11:0] ADDR_RESID_THRESH    = 12'h080;
  localparam logic [11:0] ADDR_GROUND_THRESH   = 12'h084;
  localparam logic [11:0] ADDR_RUN_BREAK       = 12'h088;
  localparam logic [11:0] ADDR_MERGE_THRESH    = 12'h08C;
  localparam logic [11:0] ADDR_RUN_SCALE       = 12'h090;
  localparam logic [11:0] ADDR_DEFAULT_PLANE   = 12'h0A0;
  localparam logic [11:0] ADDR_TABLE_CMD       = 12'h100;
  localparam logic [11:0] ADDR_TABLE_DATA      = 12'h104;

  typedef enum int {
    RESP_OKAY,
    RESP_ERROR,
    RESP_ABORT
  } resp_t;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic hclk;
  logic core_clk;
  int   core_half_ps;
  bit   core_slow;

  initial begin
    hclk = 1'b0;
    forever #(HCLK_HALF_PS) hclk = ~hclk;
  end

  // The core half period sweeps 586 to 591 ps, so the phase against hclk
  // drifts. A slow core stretches it to 5 ns to test the handshakes alone.
  initial begin
    core_clk     = 1'b0;
    core_half_ps = 588;
    core_slow    = 1'b0;
    forever begin
      repeat (38) #(core_slow ? 5000 : core_half_ps) core_clk = ~core_clk;
      core_half_ps = core_half_ps == 591 ? 586 : core_half_ps + 1;
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          hresetn;
  logic          core_pin_n;
  logic          test_mode;
  logic          core_rst_n;

  logic          ahb_hsel;
  logic [11:0]   ahb_haddr;
  logic [1:0]    ahb_htrans;
  logic          ahb_hwrite;
  logic [2:0]    ahb_hsize;
  logic [31:0]   ahb_hwdata;
  logic          ahb_hready;
  logic [31:0]   ahb_hrdata;
  logic          ahb_hreadyout;
  logic          ahb_hresp;
  logic          irq;
  logic          other_slave_busy;

  pcs_cfg_t      host_cfg;
  logic          commit_issue;
  logic          commit_free;
  logic          commit_done;
  logic          table_issue;
  logic          table_write;
  logic          table_sel;
  logic [7:0]    table_word;
  logic [127:0]  table_wdata;
  logic          table_free;
  logic          table_done;
  logic [127:0]  table_rdata;
  logic          command_cancel;
  logic          core_in_reset;
  logic          status_valid;
  pcs_status_t   status_value;
  logic [3:0]    status_events;

  pcs_cfg_t      cfg_shadow;
  logic          tbl_req;
  logic          tbl_write;
  logic          tbl_sel;
  logic [7:0]    tbl_word;
  logic [127:0]  tbl_wdata;
  logic          tbl_done;
  logic [127:0]  tbl_rdata;
  pcs_status_t   status;
  logic [3:0]    core_event;

  assign ahb_hready = ahb_hreadyout && !other_slave_busy;

  pcs_reset_sync u_reset_sync (
    .clk       (core_clk),
    .rst_in_n  (core_pin_n),
    .test_mode (test_mode),
    .rst_out_n (core_rst_n)
  );

  pcs_ahb_regs u_regs (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .irq            (irq),
    .host_cfg       (host_cfg),
    .commit_issue   (commit_issue),
    .commit_free    (commit_free),
    .commit_done    (commit_done),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_sel      (table_sel),
    .table_word     (table_word),
    .table_wdata    (table_wdata),
    .table_free     (table_free),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .command_cancel (command_cancel),
    .core_in_reset  (core_in_reset),
    .status_valid   (status_valid),
    .status_value   (status_value),
    .status_events  (status_events)
  );

  pcs_cdc u_cdc (
    .hclk           (hclk),
    .hresetn        (hresetn),
    .host_cfg       (host_cfg),
    .commit_issue   (commit_issue),
    .commit_free    (commit_free),
    .commit_done    (commit_done),
    .table_issue    (table_issue),
    .table_write    (table_write),
    .table_sel      (table_sel),
    .table_word     (table_word),
    .table_wdata    (table_wdata),
    .table_free     (table_free),
    .table_done     (table_done),
    .table_rdata    (table_rdata),
    .command_cancel (command_cancel),
    .core_in_reset  (core_in_reset),
    .status_valid   (status_valid),
    .status_value   (status_value),
    .status_events  (status_events),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .cfg_shadow     (cfg_shadow),
    .tbl_req        (tbl_req),
    .tbl_write      (tbl_write),
    .tbl_sel        (tbl_sel),
    .tbl_word       (tbl_word),
    .tbl_wdata      (tbl_wdata),
    .tbl_done       (tbl_done),
    .tbl_rdata      (tbl_rdata),
    .status         (status),
    .core_event     (core_event)
  );

  // ==========================================================================
  // Checking helpers
  // ==========================================================================

  int errors;
  int unsigned hclk_count;

  task automatic fail(input string message);
    errors++;
    $display("%0t ERROR %s", $time, message);
  endtask

  always @(posedge hclk) begin
    hclk_count <= hclk_count + 1;
  end

  // ==========================================================================
  // Core models
  // ==========================================================================

  // Status counters all follow one tick, so a mixed return is visible
  function automatic pcs_status_t status_of(input logic [31:0] tick);
    pcs_status_t value;
    value.idle            = tick[4];
    value.solve_gap_max   = tick ^ 32'hA5A5_5A5A;
    value.stall_count     = tick + 32'd7;
    value.malformed_count = ~tick;
    value.overflow_count  = tick * 32'd3;
    value.sector_count    = tick;
    return value;
  endfunction

  logic [31:0] tick;

  always @(posedge core_clk) begin
    if (!core_rst_n)
      tick <= '0;
    else
      tick <= tick + 32'd1;
  end

  assign status = status_of(tick);

  // Ingest answers a table command after a random delay
  logic [127:0] table_memory [2][256];
  bit           ingest_busy;
  int           ingest_countdown;
  int           table_operations;

  always @(posedge core_clk) begin
    tbl_done  <= 1'b0;
    tbl_rdata <= {$urandom, $urandom, $urandom, $urandom};
    if (!core_rst_n) begin
      ingest_busy = 1'b0;
    end else if (ingest_busy) begin
      if (ingest_countdown == 0) begin
        if (tbl_write)
          table_memory[tbl_sel][tbl_word] = tbl_wdata;
        else
          tbl_rdata <= table_memory[tbl_sel][tbl_word];
        tbl_done    <= 1'b1;
        ingest_busy = 1'b0;
        table_operations++;
      end else begin
        ingest_countdown--;
      end
    end else if (tbl_req && !tbl_done) begin
      ingest_busy      = 1'b1;
      ingest_countdown = $urandom_range(0, 10);
    end
  end

  // tbl_req is held, and its command unchanged, until tbl_done
  logic         previous_rst_n;
  logic         previous_req;
  logic         previous_done;
  logic [137:0] previous_command;

  initial begin
    previous_rst_n = 1'b0;
    previous_req   = 1'b0;
    previous_done  = 1'b0;
    forever begin
      @(posedge core_clk);
      #1;
      if (previous_rst_n && previous_req && !previous_done) begin
        if (!tbl_req)
          fail("tbl_req fell before tbl_done");
        if ({tbl_write, tbl_sel, tbl_word, tbl_wdata} !== previous_command)
          fail("table command changed while requested");
      end
      previous_rst_n   = core_rst_n;
      previous_req     = tbl_req;
      previous_done    = tbl_done;
      previous_command = {tbl_write, tbl_sel, tbl_word, tbl_wdata};
    end
  end

  task automatic pulse_event(input int bit_index);
    core_event            = '0;
    core_event[bit_index] = 1'b1;
    @(posedge core_clk);
    #1;
    core_event = '0;
  endtask

  // ==========================================================================
  // Monitors
  // ==========================================================================

  // The shadow only ever holds a whole configuration from the allowed set
  pcs_cfg_t shadow_old;
  pcs_cfg_t shadow_new;
  bit       allow_new;
  bit       allow_reset;
  bit       monitor_on;

  always @(posedge core_clk) begin
    #1;
    if (monitor_on && core_rst_n) begin
      if (!(cfg_shadow === shadow_old
            || (allow_new && cfg_shadow === shadow_new)
            || (allow_reset && cfg_shadow === CFG_RESET)))
        fail("cfg_shadow holds a mixed or unexpected configuration");
    end
  end

  // Returned counters come from one capture
  always @(posedge hclk) begin
    #1;
    if (monitor_on && u_regs.status_q !== '0 && u_regs.status_q !== status_of(u_regs.status_q.sector_count))
      fail($sformatf("mixed status return, sector_count %0d", u_regs.status_q.sector_count));
  end

  // Status return period while both domains run
  int unsigned quiet_cycles;
  int unsigned since_return;
  int unsigned longest_return;

  always @(posedge hclk) begin
    if (!hresetn || !core_pin_n || !core_rst_n || core_slow)
      quiet_cycles <= 0;
    else
      quiet_cycles <= quiet_cycles + 1;
    if (status_valid)
      since_return <= 1;
    else
      since_return <= since_return + 1;
    if (status_valid && quiet_cycles > 80 && since_return > longest_return)
      longest_return <= since_return;
    if (monitor_on && quiet_cycles > 80 && since_return > RETURN_LIMIT)
      fail($sformatf("no status return for %0d hclk cycles", since_return));
  end

  // Held data never changes while the other side, out of reset, can see its
  // request. The first synchronizer stage counts, since it may resolve
  // either way.
  pcs_cfg_t     held_commit;
  logic [137:0] held_table_command;
  logic [137:0] held_table_core;
  pcs_status_t  held_status;
  logic [3:0]   held_events;

  always @(posedge hclk) begin
    #1;
    if (monitor_on && u_cdc.commit_data !== held_commit
        && (u_cdc.u_sync_to_core.meta[3] || u_cdc.commit_request_seen))
      fail("held configuration changed while the core could take it");
    if (monitor_on
        && {u_cdc.table_command_write, u_cdc.table_command_sel, u_cdc.table_command_word, u_cdc.table_command_data} !== held_table_command
        && (u_cdc.u_sync_to_core.meta[2] || u_cdc.table_request_seen))
      fail("held table command changed while the core could take it");
    held_commit        = u_cdc.commit_data;
    held_table_command = {u_cdc.table_command_write, u_cdc.table_command_sel, u_cdc.table_command_word, u_cdc.table_command_data};
  end

  always @(posedge core_clk) begin
    #1;
    if (monitor_on && hresetn && {tbl_write, tbl_sel, tbl_word, tbl_wdata} !== held_table_core
        && (u_cdc.u_sync_to_host.meta[2] || u_cdc.table_ack_seen))
      fail("held table data changed while hclk could take it");
    if (monitor_on && hresetn && {u_cdc.status_held, u_cdc.events_held} !== {held_status, held_events}
        && (u_cdc.u_sync_to_host.meta[1] || u_cdc.status_request_seen))
      fail("held status changed while hclk could take it");
    held_table_core = {tbl_write, tbl_sel, tbl_word, tbl_wdata};
    held_status     = u_cdc.status_held;
    held_events     = u_cdc.events_held;
  end

  // Bus outputs rest while hresetn is low
  logic host_reset_seen;

  always @(posedge hclk) begin
    host_reset_seen <= !hresetn;
    #1;
    if (host_reset_seen && !hresetn && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || irq !== 1'b0))
      fail("bus outputs not at rest during hresetn");
  end

  // No control output is unknown once both resets have acted
  bit known_check_on;

  always @(posedge hclk) begin
    #1;
    if (known_check_on
        && $isunknown({ahb_hreadyout, ahb_hresp, irq, ahb_hrdata, tbl_req, cfg_shadow, core_in_reset}))
      fail("control output unknown after reset");
  end

  // ==========================================================================
  // Bus master
  // ==========================================================================

  // The master drives and samples 2 ps after each hclk edge, behind the
  // reset drivers at 1 ps, so it always sees the reset level of its cycle.
  task automatic next_cycle();
    @(posedge hclk);
    #2;
  endtask

  task automatic bus_idle();
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;
    ahb_haddr  = 12'($urandom);
    ahb_hwrite = 1'($urandom);
    ahb_hsize  = 3'($urandom);
  endtask

  task automatic bus_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                            input logic [2:0] size, output logic [31:0] rdata, output resp_t resp,
                            output int cycles);
    bit error_first;

    rdata  = '0;
    resp   = RESP_ABORT;
    cycles = 0;

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_haddr  = addr;
    ahb_htrans = {1'b1, 1'($urandom)};
    ahb_hwrite = write;
    ahb_hsize  = size;
    while (!ahb_hready && hresetn) begin
      next_cycle();
      cycles++;
      if (cycles > BUS_TIMEOUT) begin
        fail("bus hangs before the address phase");
        bus_idle();
        return;
      end
    end
    if (!hresetn) begin
      bus_idle();
      return;
    end
    next_cycle();

    // Data phase
    bus_idle();
    ahb_hwdata  = write ? wdata : $urandom;
    cycles      = 1;
    error_first = 1'b0;
    forever begin
      if (!hresetn)
        return;
      if (error_first && !(ahb_hresp && ahb_hreadyout))
        fail("ERROR response not completed in its second cycle");
      if (ahb_hreadyout) begin
        if (ahb_hresp && !error_first)
          fail("ERROR response without its first cycle");
        rdata = ahb_hrdata;
        resp  = ahb_hresp ? RESP_ERROR : RESP_OKAY;
        next_cycle();
        return;
      end
      error_first = ahb_hresp;
      next_cycle();
      cycles++;
      if (cycles > BUS_TIMEOUT) begin
        fail($sformatf("bus hangs in the data phase of 0x%03x", addr));
        return;
      end
    end
  endtask

  task automatic write_reg(input logic [11:0] addr, input logic [31:0] data);
    logic [31:0] rdata;
    resp_t       resp;
    int          cycles;
    bus_access(1'b1, addr, data, 3'b010, rdata, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("write of 0x%03x ended with %s", addr, resp.name()));
  endtask

  task automatic read_reg(input logic [11:0] addr, output logic [31:0] data);
    resp_t resp;
    int    cycles;
    bus_access(1'b0, addr, '0, 3'b010, data, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("read of 0x%03x ended with %s", addr, resp.name()));
    if (cycles != 1)
      fail($sformatf("read of 0x%03x took %0d wait states", addr, cycles - 1));
  endtask

  task automatic expect_reg(input logic [11:0] addr, input logic [31:0] expected);
    logic [31:0] data;
    read_reg(addr, data);
    if (data !== expected)
      fail($sformatf("0x%03x reads 0x%08x, expected 0x%08x", addr, data, expected));
  endtask

  // ==========================================================================
  // Register images
  // ==========================================================================

  function automatic pcs_cfg_t random_cfg();
    pcs_cfg_t value;
    for (int word = 0; word < $bits(pcs_cfg_t) / 32 + 1; word++)
      value = $bits(pcs_cfg_t)'({value, 32'($urandom)});
    value.enable = 1'b0;
    return value;
  endfunction

  task automatic write_cfg(input pcs_cfg_t value);
    for (int sensor = 0; sensor < 8; sensor++)
      write_reg(ADDR_MOUNT_HEIGHT + 12'(4 * sensor), {16'($urandom), value.mount_height[sensor]});
    write_reg(ADDR_INTENSITY_MIN, {24'($urandom), value.intensity_min});
    write_reg(ADDR_BAND_EDGE0, {value.band_edge[1], value.band_edge[0]});
    write_reg(ADDR_BAND_EDGE1, {16'($urandom), value.band_edge[2]});
    for (int band = 0; band < 4; band++)
      write_reg(ADDR_SEED_HEIGHT + 12'(4 * band), {16'($urandom), value.seed_height[band]});
    write_reg(ADDR_RESID_THRESH, {16'($urandom), value.resid_thresh});
    write_reg(ADDR_GROUND_THRESH, {16'($urandom), value.ground_thresh});
    write_reg(ADDR_RUN_BREAK, {16'($urandom), value.run_break});
    write_reg(ADDR_MERGE_THRESH, {16'($urandom), value.merge_thresh});
    for (int band = 0; band < 4; band++) begin
      write_reg(ADDR_DEFAULT_PLANE + 12'(8 * band), {value.default_plane[band].b, value.default_plane[band].a});
      write_reg(ADDR_DEFAULT_PLANE + 12'(8 * band + 4), {16'($urandom), value.default_plane[band].c});
    end
  endtask

  task automatic expect_cfg(input pcs_cfg_t value);
    for (int sensor = 0; sensor < 8; sensor++)
      expect_reg(ADDR_MOUNT_HEIGHT + 12'(4 * sensor), {16'h0, value.mount_height[sensor]});
    expect_reg(ADDR_INTENSITY_MIN, {24'h0, value.intensity_min});
    expect_reg(ADDR_BAND_EDGE0, {value.band_edge[1], value.band_edge[0]});
    expect_reg(ADDR_BAND_EDGE1, {16'h0, value.band_edge[2]});
    for (int band = 0; band < 4; band++)
      expect_reg(ADDR_SEED_HEIGHT + 12'(4 * band), {16'h0, value.seed_height[band]});
    expect_reg(ADDR_RESID_THRESH, {16'h0, value.resid_thresh});
    expect_reg(ADDR_GROUND_THRESH, {16'h0, value.ground_thresh});
    expect_reg(ADDR_RUN_BREAK, {16'h0, value.run_break});
    expect_reg(ADDR_MERGE_THRESH, {16'h0, value.merge_thresh});
    for (int band = 0; band < 4; band++) begin
      expect_reg(ADDR_DEFAULT_PLANE + 12'(8 * band), {value.default_plane[band].b, value.default_plane[band].a});
      expect_reg(ADDR_DEFAULT_PLANE + 12'(8 * band + 4), {16'h0, value.default_plane[band].c});
    end
    expect_reg(ADDR_CTRL, {31'h0, value.enable});
  endtask

  task automatic write_table_data(input logic [127:0] data);
    for (int index = 0; index < 4; index++)
      write_reg(ADDR_TABLE_DATA + 12'(4 * index), data[32 * index +: 32]);
  endtask

  task automatic expect_table_data(input logic [127:0] data);
    for (int index = 0; index < 4; index++)
      expect_reg(ADDR_TABLE_DATA + 12'(4 * index), data[32 * index +: 32]);
  endtask

  // ==========================================================================
  // Commands
  // ==========================================================================

  // Transfer lengths from the address phase to the last data-phase cycle,
  // with the core at full speed
  int commit_cycles [2];
  int table_write_cycles [2];
  int table_read_cycles [2];

  function automatic void note_cycles(inout int range [2], input int cycles);
    if (core_slow)
      return;
    if (range[0] == 0 || cycles < range[0])
      range[0] = cycles;
    if (cycles > range[1])
      range[1] = cycles;
  endfunction

  task automatic commit(input bit enable, output resp_t resp, output int cycles);
    logic [31:0] rdata;
    bus_access(1'b1, ADDR_CTRL, {30'($urandom), 1'b1, enable}, 3'b010, rdata, resp, cycles);
  endtask

  task automatic table_command(input bit write, input bit sel, input logic [7:0] word,
                               output resp_t resp, output int cycles);
    logic [31:0] rdata;
    bus_access(1'b1, ADDR_TABLE_CMD, {22'($urandom), write, sel, word}, 3'b010, rdata, resp, cycles);
  endtask

  // Commit a configuration and check that the shadow holds it exactly
  task automatic commit_checked(input pcs_cfg_t value);
    resp_t resp;
    int    cycles;
    write_cfg(value);
    shadow_new = value;
    allow_new  = 1'b1;
    commit(value.enable, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("commit ended with %s", resp.name()));
    note_cycles(commit_cycles, cycles + 1);
    if (cfg_shadow !== value)
      fail("cfg_shadow differs from the committed configuration");
    shadow_old  = value;
    allow_new   = 1'b0;
    allow_reset = 1'b0;
  endtask

  task automatic table_write_checked(input bit sel, input logic [7:0] word, input logic [127:0] data);
    resp_t resp;
    int    cycles;
    write_table_data(data);
    table_command(1'b1, sel, word, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("table write ended with %s", resp.name()));
    note_cycles(table_write_cycles, cycles + 1);
    if (table_memory[sel][word] !== data)
      fail($sformatf("table %0d word %0d not written", sel, word));
  endtask

  task automatic table_read_checked(input bit sel, input logic [7:0] word);
    resp_t resp;
    int    cycles;
    table_command(1'b0, sel, word, resp, cycles);
    if (resp != RESP_OKAY)
      fail($sformatf("table read ended with %s", resp.name()));
    note_cycles(table_read_cycles, cycles + 1);
    expect_table_data(table_memory[sel][word]);
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic host_reset_pulse(input int delay_cycles);
    repeat (delay_cycles) begin
      @(posedge hclk);
      #1;
    end
    hresetn = 1'b0;
    repeat (RESET_HCLK_CYCLES) begin
      @(posedge hclk);
      #1;
    end
    hresetn = 1'b1;
  endtask

  task automatic core_reset_pulse(input int delay_cycles, input int offset_ps, input int length_ps);
    repeat (delay_cycles) @(posedge core_clk);
    #(offset_ps);
    core_pin_n = 1'b0;
    #(length_ps);
    core_pin_n = 1'b1;
  endtask

  task automatic wait_core_running();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, data);
      polls++;
      if (polls > 50) begin
        fail("STATUS.CORE_RESET stays 1 after the core reset");
        break;
      end
    end while (data[0]);
  endtask

  task automatic wait_core_in_reset();
    logic [31:0] data;
    int          polls;
    polls = 0;
    do begin
      read_reg(ADDR_STATUS, data);
      polls++;
      if (polls > 50) begin
        fail("STATUS.CORE_RESET stays 0 during the core reset");
        break;
      end
    end while (!data[0]);
  endtask

  // First access after hresetn, then the other side must still work
  task automatic after_host_reset();
    logic [31:0] value;
    value = $urandom;
    write_reg(ADDR_MOUNT_HEIGHT + 12'h01C, value);
    expect_reg(ADDR_MOUNT_HEIGHT + 12'h01C, {16'h0, value[15:0]});
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_BAND_EDGE0, 32'h07D0_03E8);
    expect_reg(ADDR_TABLE_DATA, 32'h0);
    write_reg(ADDR_MOUNT_HEIGHT + 12'h01C, 32'h0);
  endtask

  // ==========================================================================
  // Reset episodes
  // ==========================================================================

  int late_commits;
  int late_table_operations [2];

  task automatic commit_episode(input bit host_side, input int delay, input int offset_ps);
    pcs_cfg_t value;
    resp_t    resp;
    int       cycles;
    int       length_ps;

    value        = random_cfg();
    value.enable = 1'($urandom);
    write_cfg(value);
    shadow_new  = value;
    allow_new   = 1'b1;
    allow_reset = !host_side;
    length_ps   = $urandom_range(0, 3) == 0 ? RESET_PS + $urandom_range(0, 20000) : RESET_PS;

    fork
      commit(value.enable, resp, cycles);
      if (host_side)
        host_reset_pulse(delay);
      else
        core_reset_pulse(delay, offset_ps, length_ps);
    join

    if (host_side) begin
      #1;
      after_host_reset();
      if (resp == RESP_OKAY && cfg_shadow !== value)
        fail("commit ended with OKAY but the shadow does not hold it");
    end else begin
      if (resp == RESP_ABORT)
        fail("commit aborted without hresetn");
      wait_core_running();
      if (cfg_shadow === value && resp != RESP_OKAY)
        late_commits++;
    end

    // Recovery
    shadow_old = cfg_shadow;
    allow_new  = 1'b0;
    commit_checked(random_cfg());
  endtask

  task automatic table_episode(input bit host_side, input bit write, input int delay, input int offset_ps);
    logic [127:0] snapshot [2][256];
    logic [127:0] old_word;
    logic [127:0] new_word;
    logic [127:0] preset;
    logic [7:0]   word;
    bit           sel;
    resp_t        resp;
    int           cycles;
    int           operations;

    word     = 8'($urandom);
    sel      = 1'($urandom);
    new_word = {$urandom, $urandom, $urandom, $urandom};
    preset   = write ? new_word : {$urandom, $urandom, $urandom, $urandom};
    write_table_data(preset);
    snapshot    = table_memory;
    old_word    = table_memory[sel][word];
    operations  = table_operations;
    allow_reset = !host_side;

    fork
      table_command(write, sel, word, resp, cycles);
      if (host_side)
        host_reset_pulse(delay);
      else
        core_reset_pulse(delay, offset_ps, RESET_PS);
    join

    if (host_side) begin
      #1;
      after_host_reset();
    end else begin
      if (resp == RESP_ABORT)
        fail("table command aborted without hresetn");
      wait_core_running();
    end
    repeat (20) next_cycle();
    shadow_old  = cfg_shadow;
    allow_reset = 1'b0;

    if (table_operations - operations > 1)
      fail($sformatf("table command carried out %0d times", table_operations - operations));
    if (table_operations - operations == 1 && resp != RESP_OKAY)
      late_table_operations[host_side]++;
    for (int table_index = 0; table_index < 2; table_index++)
      for (int index = 0; index < 256; index++)
        if (!(table_index == int'(sel) && index == int'(word)) && table_memory[table_index][index] !== snapshot[table_index][index])
          fail("table word written that no command named");
    if (write) begin
      if (table_memory[sel][word] !== old_word && table_memory[sel][word] !== new_word)
        fail("table word is neither old nor new");
      if (resp == RESP_OKAY && table_memory[sel][word] !== new_word)
        fail("table write ended with OKAY but the word is old");
    end else if (!host_side) begin
      expect_table_data(resp == RESP_OKAY ? table_memory[sel][word] : preset);
    end

    // Recovery
    table_write_checked(~sel, ~word, {$urandom, $urandom, $urandom, $urandom});
    table_read_checked(sel, word);
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_reset_values(input bit core_held);
    logic [31:0] data;
    expect_reg(ADDR_ID, 32'h5043_5301);
    expect_reg(ADDR_CTRL, 32'h0);
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0);
    expect_cfg(CFG_RESET);
    expect_reg(ADDR_RUN_SCALE, 32'h0);
    expect_reg(ADDR_TABLE_CMD, 32'h0);
    expect_table_data('0);
    // Counters are refreshed once the core runs
    if (core_held) begin
      expect_reg(ADDR_SECTOR_COUNT, 32'h0);
      expect_reg(ADDR_OVERFLOW_COUNT, 32'h0);
      expect_reg(ADDR_MALFORMED_COUNT, 32'h0);
      expect_reg(ADDR_STALL_COUNT, 32'h0);
      expect_reg(ADDR_SOLVE_GAP_MAX, 32'h0);
      read_reg(ADDR_STATUS, data);
      if (data !== 32'h1)
        fail($sformatf("STATUS reads 0x%08x during the core reset, expected 0x1", data));
    end
  endtask

  task automatic test_registers();
    pcs_cfg_t    value;
    logic [31:0] data;
    logic [31:0] rdata;
    logic [11:0] addr;
    resp_t       resp;
    int          cycles;

    // Read and write of every configuration register
    value = random_cfg();
    write_cfg(value);
    expect_cfg(value);

    // Plain writes and reads have no wait state
    bus_access(1'b1, ADDR_IRQ_ENABLE, 32'h5, 3'b010, rdata, resp, cycles);
    if (resp != RESP_OKAY || cycles != 1)
      fail("plain write took a wait state or failed");
    expect_reg(ADDR_IRQ_ENABLE, 32'h5);
    write_reg(ADDR_IRQ_ENABLE, 32'hFFFF_FFF0);
    expect_reg(ADDR_IRQ_ENABLE, 32'h0);

    // CTRL without COMMIT takes exactly one wait state
    bus_access(1'b1, ADDR_CTRL, 32'hFFFF_FFFD, 3'b010, rdata, resp, cycles);
    if (resp != RESP_OKAY || cycles != 2)
      fail($sformatf("CTRL write without COMMIT took %0d cycles", cycles));
    expect_reg(ADDR_CTRL, 32'h1);
    write_reg(ADDR_CTRL, 32'h0);
    if (cfg_shadow.enable !== 1'b0)
      fail("ENABLE reached the core without a commit");

    // Read-only registers ignore writes
    write_reg(ADDR_ID, 32'h0);
    expect_reg(ADDR_ID, 32'h5043_5301);
    write_reg(ADDR_RUN_SCALE, 32'hFFFF_FFFF);
    expect_reg(ADDR_RUN_SCALE, 32'h0);
    write_reg(ADDR_SECTOR_COUNT, 32'hFFFF_FFFF);
    read_reg(ADDR_SECTOR_COUNT, data);
    if (data == 32'hFFFF_FFFF)
      fail("SECTOR_COUNT took a write");
    write_reg(ADDR_STATUS, 32'hFFFF_FFFF);
    read_reg(ADDR_STATUS, data);
    if (data[31:2] != 0 || data[0])
      fail($sformatf("STATUS reads 0x%08x", data));

    // Unmapped addresses read zero and ignore writes
    for (int trial = 0; trial < 40; trial++) begin
      addr = 12'($urandom) & 12'hFFC;
      if (addr inside {[12'h000 : 12'h024], [12'h040 : 12'h06C], [12'h070 : 12'h090],
                       [12'h0A0 : 12'h0BC], [12'h100 : 12'h110]})
        continue;
      write_reg(addr, $urandom);
      expect_reg(addr, 32'h0);
    end
    expect_cfg(value);

    // Address bits 1 and 0 are ignored
    write_reg(ADDR_MERGE_THRESH | 12'h3, 32'h0000_1234);
    expect_reg(ADDR_MERGE_THRESH | 12'h2, 32'h0000_1234);

    // A size other than 32 bits ends with ERROR and writes nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      bus_access(1'b1, ADDR_MERGE_THRESH, 32'h0000_4321, 3'(size), rdata, resp, cycles);
      if (resp != RESP_ERROR || cycles != 2)
        fail($sformatf("write of size %0d ended with %s after %0d cycles", size, resp.name(), cycles));
      bus_access(1'b0, ADDR_MERGE_THRESH, '0, 3'(size), rdata, resp, cycles);
      if (resp != RESP_ERROR || cycles != 2)
        fail($sformatf("read of size %0d ended with %s", size, resp.name()));
      bus_access(1'b1, ADDR_CTRL, 32'h3, 3'(size), rdata, resp, cycles);
      if (resp != RESP_ERROR)
        fail("commit of the wrong size did not end with ERROR");
    end
    expect_reg(ADDR_MERGE_THRESH, 32'h0000_1234);
    expect_reg(ADDR_CTRL, 32'h0);

    // A read in the data phase after a write returns the written value
    ahb_hsel   = 1'b1;
    ahb_haddr  = ADDR_RESID_THRESH;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'b010;
    next_cycle();
    ahb_hwdata = 32'h0000_BEEF;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    next_cycle();
    bus_idle();
    if (ahb_hreadyout !== 1'b1 || ahb_hrdata !== 32'h0000_BEEF)
      fail($sformatf("read after write returns 0x%08x", ahb_hrdata));
    next_cycle();

    // No transfer is taken while another slave holds HREADY low
    ahb_hsel         = 1'b1;
    ahb_haddr        = ADDR_RESID_THRESH;
    ahb_htrans       = 2'b10;
    ahb_hwrite       = 1'b1;
    ahb_hsize        = 3'b010;
    other_slave_busy = 1'b1;
    repeat (3) begin
      next_cycle();
      ahb_hwdata = 32'h0000_0BAD;
    end
    ahb_hsel         = 1'b0;
    ahb_htrans       = 2'b00;
    other_slave_busy = 1'b0;
    next_cycle();
    next_cycle();
    expect_reg(ADDR_RESID_THRESH, 32'h0000_BEEF);

    // Nor without HSEL, nor for IDLE and BUSY
    for (int trial = 0; trial < 3; trial++) begin
      ahb_hsel   = trial != 0;
      ahb_haddr  = ADDR_RESID_THRESH;
      ahb_htrans = trial == 0 ? 2'b10 : 2'(trial - 1);
      ahb_hwrite = 1'b1;
      ahb_hsize  = 3'b010;
      next_cycle();
      bus_idle();
      ahb_hwdata = 32'h0000_0BAD;
      if (ahb_hreadyout !== 1'b1)
        fail("slave stalls a transfer that was not started");
      next_cycle();
    end
    expect_reg(ADDR_RESID_THRESH, 32'h0000_BEEF);

    write_cfg(CFG_RESET);
  endtask

  task automatic test_commands();
    pcs_cfg_t value;
    resp_t    resp;
    int       cycles;
    for (int trial = 0; trial < 6; trial++) begin
      value        = random_cfg();
      value.enable = 1'(trial);
      commit_checked(value);
    end

    // Back-to-back commits that differ in ENABLE only
    for (int trial = 0; trial < 6; trial++) begin
      value.enable = ~value.enable;
      shadow_new   = value;
      allow_new    = 1'b1;
      commit(value.enable, resp, cycles);
      if (resp != RESP_OKAY || cfg_shadow !== value)
        fail("back-to-back commit failed");
      shadow_old = value;
      allow_new  = 1'b0;
    end
    for (int trial = 0; trial < 24; trial++)
      table_write_checked(1'($urandom), 8'($urandom), {$urandom, $urandom, $urandom, $urandom});
    for (int trial = 0; trial < 24; trial++)
      table_read_checked(1'($urandom), 8'($urandom));
  endtask

  task automatic test_status();
    logic [31:0] first;
    logic [31:0] second;
    repeat (100) next_cycle();
    read_reg(ADDR_SECTOR_COUNT, first);
    repeat (60) next_cycle();
    read_reg(ADDR_SECTOR_COUNT, second);
    if (second <= first)
      fail("SECTOR_COUNT does not advance");
    if (second > tick || tick - second > 120)
      fail($sformatf("SECTOR_COUNT %0d lags the core's %0d", second, tick));
  endtask

  // Each event reaches IRQ_STATUS in time, whatever its cycle against the capture
  task automatic test_events();
    int unsigned start;
    int          bit_index;
    int          slowest;
    logic [31:0] data;

    slowest = 0;
    write_reg(ADDR_IRQ_ENABLE, 32'hF);
    for (int offset = 0; offset < 48; offset++) begin
      bit_index = offset % 4;
      @(posedge core_clk);
      #1;
      while (!u_cdc.status_capture) begin
        @(posedge core_clk);
        #1;
      end
      repeat (offset % 24) @(posedge core_clk);
      #1;
      start = hclk_count;
      pulse_event(bit_index);
      while (!u_regs.irq_status_q[bit_index] && hclk_count - start < 3 * RETURN_LIMIT)
        @(posedge hclk);
      if (hclk_count - start > RETURN_LIMIT)
        fail($sformatf("event %0d raised after %0d hclk cycles", bit_index, hclk_count - start));
      if (int'(hclk_count - start) > slowest)
        slowest = hclk_count - start;
      next_cycle();
      if (irq !== 1'b1)
        fail("irq not raised by an enabled event");
      read_reg(ADDR_IRQ_STATUS, data);
      if (data !== 32'(1 << bit_index))
        fail($sformatf("IRQ_STATUS reads 0x%08x", data));
      repeat (offset % 9) next_cycle();
      write_reg(ADDR_IRQ_STATUS, 32'hFFFF_FFF0 | 32'(1 << bit_index));
      next_cycle();
      expect_reg(ADDR_IRQ_STATUS, 32'h0);
      if (irq !== 1'b0)
        fail("irq stays high after the flag is cleared");
    end
    $display("events raised within %0d hclk cycles", slowest);

    // An event without its enable does not raise irq
    write_reg(ADDR_IRQ_ENABLE, 32'h0);
    pulse_event(2);
    repeat (RETURN_LIMIT) next_cycle();
    expect_reg(ADDR_IRQ_STATUS, 32'h4);
    if (irq !== 1'b0)
      fail("irq raised by a disabled event");
    write_reg(ADDR_IRQ_ENABLE, 32'h4);
    next_cycle();
    if (irq !== 1'b1)
      fail("irq not raised when the enable is set");
    write_reg(ADDR_IRQ_STATUS, 32'h4);
    write_reg(ADDR_IRQ_ENABLE, 32'h0);

    // Events not yet raised when hresetn asserts are dropped
    for (int trial = 0; trial < 24; trial++) begin
      @(posedge core_clk);
      #1;
      while (!u_cdc.status_capture) begin
        @(posedge core_clk);
        #1;
      end
      repeat (trial % 6) @(posedge core_clk);
      #1;
      fork
        pulse_event(trial % 4);
        host_reset_pulse(trial / 12);
      join
      #1;
      repeat (2 * RETURN_LIMIT) next_cycle();
      expect_reg(ADDR_IRQ_STATUS, 32'h0);
    end

    // Events during hresetn are not recorded
    fork
      host_reset_pulse(0);
      begin
        repeat (12) @(posedge core_clk);
        pulse_event(0);
        repeat (8) @(posedge core_clk);
        pulse_event(3);
      end
    join
    #1;
    repeat (2 * RETURN_LIMIT) next_cycle();
    expect_reg(ADDR_IRQ_STATUS, 32'h0);
  endtask

  task automatic test_core_reset_commands();
    resp_t resp;
    int    cycles;
    allow_reset = 1'b1;
    fork
      core_reset_pulse(0, 300, 200000);
      begin
        wait_core_in_reset();
        commit(1'b1, resp, cycles);
        if (resp != RESP_ERROR)
          fail("commit during the core reset did not end with ERROR");
        table_command(1'b0, 1'b0, 8'd3, resp, cycles);
        if (resp != RESP_ERROR)
          fail("table command during the core reset did not end with ERROR");
        if (cfg_shadow !== CFG_RESET)
          fail("shadow not at its reset values during the core reset");
      end
    join
    wait_core_running();
    shadow_old  = CFG_RESET;
    allow_reset = 1'b0;
    repeat (RETURN_LIMIT) next_cycle();
    if (u_regs.status_q.sector_count > 200)
      fail("counters not cleared by the core reset");
    commit_checked(random_cfg());
  endtask

  // A commit issued in the first hclk cycle after the core reset pin rises
  task automatic test_first_after_core_reset();
    resp_t    resp;
    int       cycles;
    pcs_cfg_t value;
    value        = random_cfg();
    value.enable = 1'b1;
    write_cfg(value);
    allow_reset = 1'b1;
    core_reset_pulse(0, 100, RESET_PS);
    next_cycle();
    shadow_new = value;
    allow_new  = 1'b1;
    commit(1'b1, resp, cycles);
    if (resp == RESP_ABORT)
      fail("commit after the core reset hangs");
    wait_core_running();
    commit(1'b1, resp, cycles);
    if (resp != RESP_OKAY || cfg_shadow !== value)
      fail("commit after the core reset failed");
    shadow_old  = value;
    allow_new   = 1'b0;
    allow_reset = 1'b0;
  endtask

  // Both resets at once from a random state
  task automatic both_resets(input int core_delay_ps);
    hresetn    = 1'b0;
    core_pin_n = 1'b0;
    fork
      host_reset_pulse(0);
      begin
        #(core_delay_ps);
        core_reset_pulse(0, 1, RESET_PS);
      end
    join
    #1;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    errors           = 0;
    hclk_count       = 0;
    quiet_cycles     = 0;
    since_return     = 0;
    longest_return   = 0;
    table_operations = 0;
    late_commits     = 0;
    late_table_operations = '{0, 0};
    commit_cycles         = '{0, 0};
    table_write_cycles    = '{0, 0};
    table_read_cycles     = '{0, 0};
    monitor_on       = 1'b0;
    known_check_on   = 1'b0;
    allow_new        = 1'b0;
    allow_reset      = 1'b1;
    shadow_old       = CFG_RESET;
    shadow_new       = CFG_RESET;
    other_slave_busy = 1'b0;
    test_mode        = 1'b0;
    core_event       = '0;
    hresetn          = 1'b0;
    core_pin_n       = 1'b0;
    ahb_hwdata       = '0;
    bus_idle();
    for (int table_index = 0; table_index < 2; table_index++)
      for (int index = 0; index < 256; index++)
        table_memory[table_index][index] = {$urandom, $urandom, $urandom, $urandom};

    // Both resets from the random start, the core held longer
    @(posedge hclk);
    #1;
    host_reset_pulse(0);
    #1;
    known_check_on = 1'b1;
    monitor_on     = 1'b1;
    test_reset_values(1'b1);
    core_pin_n = 1'b1;
    wait_core_running();
    allow_reset = 1'b0;

    $display("registers at %0t", $time);
    test_registers();

    $display("commands at %0t", $time);
    test_commands();

    $display("status returns at %0t", $time);
    test_status();

    $display("events at %0t", $time);
    test_events();

    $display("commands with a slow core at %0t", $time);
    core_slow = 1'b1;
    test_commands();
    core_slow = 1'b0;
    repeat (100) next_cycle();

    $display("commands during the core reset at %0t", $time);
    test_core_reset_commands();
    test_first_after_core_reset();

    $display("hresetn in every cycle of a commit at %0t", $time);
    for (int delay = 0; delay < 24; delay++)
      commit_episode(1'b1, delay, 1);

    $display("core reset in every cycle of a commit at %0t", $time);
    for (int delay = 0; delay < 48; delay++)
      commit_episode(1'b0, delay, $urandom_range(1, 1150));

    $display("hresetn in every cycle of a table write and read at %0t", $time);
    for (int delay = 0; delay < 24; delay++) begin
      table_episode(1'b1, 1'b1, delay, 1);
      table_episode(1'b1, 1'b0, delay, 1);
    end

    $display("core reset in every cycle of a table write and read at %0t", $time);
    for (int delay = 0; delay < 48; delay++) begin
      table_episode(1'b0, 1'b1, delay, $urandom_range(1, 1150));
      table_episode(1'b0, 1'b0, delay, $urandom_range(1, 1150));
    end

    $display("both resets together at %0t", $time);
    for (int trial = 0; trial < 4; trial++) begin
      allow_reset = 1'b1;
      both_resets($urandom_range(1, 5000));
      test_reset_values(1'b0);
      wait_core_running();
      shadow_old  = CFG_RESET;
      allow_reset = 1'b0;
      commit_checked(random_cfg());
      table_read_checked(1'($urandom), 8'($urandom));
    end

    $display("carried out without OKAY: %0d commits after a core reset, %0d table commands after a core reset, %0d after hresetn",
             late_commits, late_table_operations[0], late_table_operations[1]);
    $display("longest status return %0d hclk cycles", longest_return);
    $display("hclk cycles a transfer: commit %0d to %0d, table write %0d to %0d, table read %0d to %0d",
             commit_cycles[0], commit_cycles[1], table_write_cycles[0], table_write_cycles[1],
             table_read_cycles[0], table_read_cycles[1]);
    if (longest_return == 0)
      fail("no status return was measured");
    if (errors != 0)
      $fatal(1, "FAIL with %0d errors", errors);
    $display("PASS");
    $finish;
  end

endmodule
