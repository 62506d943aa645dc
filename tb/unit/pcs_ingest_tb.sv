// ============================================================================
// pcs_ingest_tb.sv
// Unit testbench of the ingest unit
// ============================================================================

module pcs_ingest_tb;
  import pcs_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk = 1'b0;
  logic          rst_n = 1'b0;
  logic [31:0]   pts_tdata = '0;
  logic [14:0]   pts_tuser = '0;
  logic          pts_tlast = 1'b0;
  logic          pts_tvalid = 1'b0;
  logic          pts_tready;
  logic          enable = 1'b0;
  logic          open_req;
  logic          open_grant = 1'b0;
  pcs_cfg_t      fill_cfg = '0;
  logic          close_valid;
  sector_info_t  close_info;
  sums_t [3:0]   seed_sums;
  logic          seed_taken = 1'b0;
  logic          buf_we;
  logic [1:0]    buf_macro;
  logic [7:0]    buf_addr;
  logic [127:0]  buf_wdata;
  logic          tbl_req = 1'b0;
  logic          tbl_write = 1'b0;
  logic          tbl_sel = 1'b0;
  logic [7:0]    tbl_word = '0;
  logic [127:0]  tbl_wdata = '0;
  logic          tbl_done;
  logic [127:0]  tbl_rdata;
  logic          stall;
  logic [1:0]    malformed_inc;
  logic          open;

  always #5 clk = !clk;

  pcs_ingest dut (.*);

  int errors = 0;
  int cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  task automatic fail(input string message);
    errors++;
    $display("ERROR cycle %0d: %s", cycle, message);
  endtask

  // ==========================================================================
  // Reference arithmetic
  // ==========================================================================

  logic [127:0] elev_image [256];
  logic [127:0] azim_image [256];

  function automatic longint floor_div(input longint value);
    longint quotient;
    quotient = value / 32768;
    if (value % 32768 != 0 && value < 0)
      quotient--;
    return quotient;
  endfunction

  function automatic longint clamp16(input longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic longint signed16(input logic [15:0] bits);
    return longint'(signed'(bits));
  endfunction

  function automatic int band_of(input longint range, input pcs_cfg_t cfg);
    if (range < longint'(cfg.band_edge[0]))
      return 0;
    if (range < longint'(cfg.band_edge[1]))
      return 1;
    if (range < longint'(cfg.band_edge[2]))
      return 2;
    return 3;
  endfunction

  // Point of one beat as x, y, z, range; zero for no return
  function automatic void convert(input logic [46:0] beat, input pcs_cfg_t cfg,
                                  output longint x, output longint y,
                                  output longint z, output longint range);
    longint ring;
    longint sensor;
    longint column;
    longint elev_index;
    longint azim_index;
    logic [31:0] elev;
    logic [31:0] azim;
    longint rxy;
    longint rz;
    longint u;
    longint v;

    range  = longint'(beat[15:0]);
    ring   = longint'(beat[22:16]);
    column = longint'(beat[43:32]);
    sensor = longint'(beat[46:44]);
    if (beat[31:24] < cfg.intensity_min)
      range = 0;
    x = 0;
    y = 0;
    z = 0;
    if (range == 0)
      return;

    elev_index = sensor * 128 + ring;
    azim_index = column % 1024;
    elev = elev_image[int'(elev_index / 4)][int'(32 * (elev_index % 4)) +: 32];
    azim = azim_image[int'(azim_index / 4)][int'(32 * (azim_index % 4)) +: 32];
    rxy = floor_div(range * signed16(elev[15:0]));
    rz  = floor_div(range * signed16(elev[31:16]));
    u   = floor_div(rxy * signed16(azim[15:0]));
    v   = floor_div(rxy * signed16(azim[31:16]));
    case (column / 1024)
      0: begin x = u;  y = v;  end
      1: begin x = -v; y = u;  end
      2: begin x = -u; y = -v; end
      default: begin x = v; y = -u; end
    endcase
    x = clamp16(x);
    y = clamp16(y);
    z = clamp16(rz + signed16(cfg.mount_height[sensor]));
  endfunction

  function automatic logic [63:0] point_word(input longint x, input longint y,
                                             input longint z, input longint range);
    return {16'(range), 16'(z), 16'(y), 16'(x)};
  endfunction

  // ==========================================================================
  // Framing model, one position at a time
  // ==========================================================================

  class sector_record;
    int          sensor;
    int          sector;
    int          filled;
    int          dropped;
    bit          stored [2048];
    logic [46:0] beat [2048];
  endclass

  sector_record model_sector;
  sector_record closed_sectors [$];
  int           model_expected;
  int           model_malformed = 0;

  function automatic void model_close();
    model_sector.filled += 2048 - model_expected;
    model_malformed     += 2048 - model_expected;
    closed_sectors.push_back(model_sector);
    model_sector = null;
  endfunction

  function automatic void model_accept(input logic [31:0] data, input logic [14:0] user,
                                       input logic last);
    int place;
    int column_end;

    place = int'({user[2:0], data[22:16], data[23]});
    if (model_sector != null &&
        (int'(user[14:12]) != model_sector.sensor || int'(user[11:3]) != model_sector.sector))
      model_close();
    if (model_sector == null) begin
      model_sector         = new();
      model_sector.sensor  = int'(user[14:12]);
      model_sector.sector  = int'(user[11:3]);
      model_expected       = 0;
    end

    if (place < model_expected) begin
      model_sector.dropped++;
      model_malformed++;
      return;
    end

    model_sector.filled += place - model_expected;
    model_malformed     += place - model_expected;
    model_sector.stored[place] = 1'b1;
    model_sector.beat[place]   = {user, data};
    model_expected             = place + 1;
    if (last) begin
      column_end           = (int'(user[2:0]) + 1) * 256;
      model_sector.filled += column_end - model_expected;
      model_malformed     += column_end - model_expected;
      model_expected       = column_end;
      if (user[2:0] == 3'd7)
        model_close();
    end
  endfunction

  // Inputs change on the falling edge, and monitors sample 2 ns after it,
  // away from every edge, so no process races another.
  event sample;

  always begin
    @(negedge clk);
    #2;
    -> sample;
  end

  always @(sample)
    if (rst_n && pts_tvalid && pts_tready)
      model_accept(pts_tdata, pts_tuser, pts_tlast);

  // ==========================================================================
  // Sequencer model and sector checks
  // ==========================================================================

  pcs_cfg_t     cfg_plan [$];
  pcs_cfg_t     granted_cfg;
  logic [127:0] buffer [1024];
  int           buffer_writes [1024];
  bit           granted = 1'b0;
  int           grant_delay = 0;
  int           seed_delay = 0;
  int           sectors_checked = 0;
  sums_t [3:0]  expected_sums;

  initial forever begin
    @(negedge clk);
    if (rst_n && open_req) begin
      repeat (grant_delay) @(negedge clk);
      granted_cfg = cfg_plan.pop_front();
      fill_cfg    = granted_cfg;
      open_grant  = 1'b1;
      granted     = 1'b1;
      foreach (buffer_writes[word])
        buffer_writes[word] = 0;
      @(negedge clk);
      open_grant = 1'b0;
    end
  end

  always @(sample)
    if (rst_n && buf_we) begin
      if (!granted)
        fail("buffer write outside a sector");
      buffer[{buf_macro, buf_addr}]        = buf_wdata;
      buffer_writes[{buf_macro, buf_addr}] += 1;
    end

  task automatic check_sector();
    sector_record record;
    logic [63:0]  expected_word [2];
    longint       x;
    longint       y;
    longint       z;
    longint       range;
    int           band;

    if (closed_sectors.size() == 0) begin
      fail("close_valid without a closed sector in the model");
      return;
    end
    record = closed_sectors.pop_front();

    if (close_info.sensor != 3'(record.sensor) || close_info.sector != 9'(record.sector))
      fail($sformatf("close_info names sensor %0d sector %0d, expected %0d %0d",
                     close_info.sensor, close_info.sector, record.sensor, record.sector));
    if (close_info.filled != 16'(record.filled) || close_info.dropped != 16'(record.dropped))
      fail($sformatf("close_info filled %0d dropped %0d, expected %0d %0d",
                     close_info.filled, close_info.dropped, record.filled, record.dropped));

    expected_sums = '0;
    for (int word = 0; word < 1024; word++) begin
      for (int half = 0; half < 2; half++) begin
        expected_word[half] = '0;
        if (record.stored[2 * word + half]) begin
          convert(record.beat[2 * word + half], granted_cfg, x, y, z, range);
          expected_word[half] = point_word(x, y, z, range);
          band = band_of(range, granted_cfg);
          if (range != 0 && z < signed16(granted_cfg.seed_height[band])) begin
            expected_sums[band].n   += 1;
            expected_sums[band].sx  += 28'(x);
            expected_sums[band].sy  += 28'(y);
            expected_sums[band].sz  += 28'(z);
            expected_sums[band].sxx += 43'(x * x);
            expected_sums[band].sxy += 43'(x * y);
            expected_sums[band].syy += 43'(y * y);
            expected_sums[band].sxz += 43'(x * z);
            expected_sums[band].syz += 43'(y * z);
          end
        end
      end
      if (buffer_writes[word] != 1)
        fail($sformatf("word %0d written %0d times", word, buffer_writes[word]));
      else if (buffer[word] !== {expected_word[1], expected_word[0]})
        fail($sformatf("word %0d is %h, expected %h", word, buffer[word],
                       {expected_word[1], expected_word[0]}));
    end

    if (seed_sums !== expected_sums)
      fail("seed sums differ from the model");
    sectors_checked++;
    $display("sector %0d of sensor %0d: filled %0d, dropped %0d, seed points %0d %0d %0d %0d",
             record.sector, record.sensor, record.filled, record.dropped,
             expected_sums[0].n, expected_sums[1].n, expected_sums[2].n, expected_sums[3].n);
  endtask

  initial forever begin
    @(negedge clk);
    if (rst_n && close_valid) begin
      granted = 1'b0;
      check_sector();
      repeat (seed_delay) @(negedge clk);
      if (seed_sums !== expected_sums)
        fail("seed sums changed before seed_taken");
      seed_taken = 1'b1;
      @(negedge clk);
      seed_taken = 1'b0;
    end
  end

  // ==========================================================================
  // Port checks
  // ==========================================================================

  logic enable_before = 1'b0;
  int   stall_cycles = 0;
  int   stall_reported = 0;
  int   malformed_reported = 0;
  int   table_commands = 0;
  int   table_dones = 0;

  always @(sample) begin
    if (rst_n) begin
      if ($isunknown({pts_tready, open_req, close_valid, buf_we, tbl_done, stall,
                      malformed_inc, open}))
        fail("control output unknown");
      if (!enable_before && pts_tready)
        fail("pts_tready high with enable low");
      if (pts_tvalid && !pts_tready)
        stall_cycles++;
      stall_reported     += int'(stall);
      malformed_reported += int'(malformed_inc);
      table_dones        += int'(tbl_done);
    end
    enable_before = enable;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic table_command(input bit write, input bit select, input int word,
                               input logic [127:0] data, output logic [127:0] read_data);
    tbl_req   = 1'b1;
    tbl_write = write;
    tbl_sel   = select;
    tbl_word  = 8'(word);
    tbl_wdata = data;
    do
      @(negedge clk);
    while (!tbl_done);
    read_data = tbl_rdata;
    table_commands++;
    repeat ($urandom_range(2)) @(negedge clk);
    tbl_req = 1'b0;
    @(negedge clk);
  endtask

  function automatic logic [127:0] random_word();
    logic [127:0] word;
    for (int part = 0; part < 4; part++)
      word[32 * part +: 32] = $urandom();
    return word;
  endfunction

  task automatic send(input int sensor, input int column, input int ring, input int ret,
                      input bit last, input int gap);
    logic [15:0] range;
    int          pick;

    pick = $urandom_range(99);
    if (pick < 4)
      range = 16'd0;
    else if (pick < 8)
      range = 16'hffff;
    else if (pick < 50)
      range = 16'($urandom_range(6000, 1));
    else
      range = 16'($urandom_range(30000, 1));

    repeat (gap) begin
      pts_tvalid = 1'b0;
      @(negedge clk);
    end
    pts_tvalid = 1'b1;
    pts_tdata  = {8'($urandom_range(255)), 1'(ret), 7'(ring), range};
    pts_tuser  = {3'(sensor), 12'(column)};
    pts_tlast  = last;
    while (!pts_tready)
      @(negedge clk);
    @(negedge clk);
    pts_tvalid = 1'b0;
  endtask

  // Positions first to last of one column, tlast on the last when asked
  task automatic send_run(input int sensor, input int column, input int first,
                          input int last_place, input bit last, input int max_gap);
    for (int place = first; place <= last_place; place++)
      send(sensor, column, place / 2, place % 2, last && place == last_place,
           max_gap == 0 ? 0 : $urandom_range(max_gap));
  endtask

  function automatic pcs_cfg_t random_cfg(input int hot_sensor);
    pcs_cfg_t cfg;
    cfg = CFG_RESET;
    cfg.enable        = 1'b1;
    cfg.intensity_min = 8'($urandom_range(20));
    cfg.band_edge     = {16'd12000, 16'd4000, 16'd1500};
    for (int band = 0; band < 4; band++)
      cfg.seed_height[band] = 16'($urandom_range(6000) - 3000);
    for (int sensor = 0; sensor < 8; sensor++)
      cfg.mount_height[sensor] = 16'($urandom_range(400) - 200);
    cfg.mount_height[hot_sensor] = $urandom_range(1) == 1 ? 16'h7fff : 16'h8000;
    return cfg;
  endfunction

  int           accept_first;
  int           accept_last;
  int           latency_accept;
  int           latency_write;
  logic [127:0] read_back;
  logic [127:0] marker_word;
  pcs_cfg_t     sector_cfg;

  // Latency of word 0 and throughput of the first sector
  initial begin
    latency_accept = -1;
    latency_write  = -1;
    wait (rst_n);
    forever begin
      @(sample);
      if (latency_accept < 0 && pts_tvalid && pts_tready && pts_tdata[23])
        latency_accept = cycle;
      if (latency_write < 0 && buf_we)
        latency_write = cycle;
      if (pts_tvalid && pts_tready && pts_tuser == 15'h1029 && pts_tdata[23:16] == 8'h00)
        accept_first = cycle;
      if (pts_tvalid && pts_tready && pts_tuser == 15'h102e && pts_tdata[23:16] == 8'hff)
        accept_last = cycle;
    end
  end

  initial begin
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    if (pts_tready)
      fail("pts_tready high after reset with enable low");

    // Table load and read back
    for (int word = 0; word < 256; word++) begin
      elev_image[word] = random_word();
      azim_image[word] = random_word();
    end
    elev_image[1][31:0]   = 32'h8000_8000;
    elev_image[64][95:64] = 32'h7fff_8000;
    azim_image[8][63:32]  = 32'h8000_7fff;

    // Rings 0 to 3 of sensor 1 have no elevation, so their z equals the
    // mount height, which the first sector also takes as its seed height.
    for (int entry = 0; entry < 4; entry++)
      elev_image[32][32 * entry + 16 +: 16] = 16'd0;
    for (int word = 0; word < 256; word++) begin
      table_command(1'b1, 1'b0, word, elev_image[word], read_back);
      table_command(1'b1, 1'b1, word, azim_image[word], read_back);
    end
    for (int word = 0; word < 256; word += 37) begin
      table_command(1'b0, 1'b0, word, '0, read_back);
      if (read_back !== elev_image[word])
        fail($sformatf("elevation word %0d reads %h", word, read_back));
      table_command(1'b0, 1'b1, word, '0, read_back);
      if (read_back !== azim_image[word])
        fail($sformatf("azimuth word %0d reads %h", word, read_back));
    end

    enable = 1'b1;
    repeat (2) @(negedge clk);

    // Sector 5 of sensor 1, well formed and back to back
    sector_cfg                = random_cfg(6);
    sector_cfg.seed_height    = {4{sector_cfg.mount_height[1]}};
    cfg_plan.push_back(sector_cfg);
    for (int column = 0; column < 8; column++)
      send_run(1, 40 + column, 0, 255, 1'b1, 0);
    if (accept_last - accept_first != 6 * 256 - 1)
      fail($sformatf("columns 1 to 6 took %0d cycles for %0d beats",
                     accept_last - accept_first + 1, 6 * 256));
    $display("beat to buffer write latency: %0d cycles", latency_write - latency_accept);

    // Sector 130 of sensor 2, malformed columns, slow grant and seed_taken
    grant_delay = 7;
    seed_delay  = 150;
    cfg_plan.push_back(random_cfg(2));
    send_run(2, 1040, 0, 255, 1'b1, 0);
    send_run(2, 1041, 0, 9, 1'b0, 0);
    send(2, 1041, 2, 1, 1'b0, 0);
    send_run(2, 1041, 12, 13, 1'b0, 0);
    send(2, 1041, 8, 0, 1'b0, 0);
    send(2, 1041, 9, 1, 1'b0, 0);
    send(2, 1041, 10, 0, 1'b1, 0);
    send(2, 1040, 20, 0, 1'b0, 0);
    send_run(2, 1043, 5, 255, 1'b1, 2);
    send_run(2, 1044, 0, 100, 1'b0, 0);
    send(2, 1044, 50, 0, 1'b0, 0);
    send_run(2, 1044, 101, 255, 1'b0, 0);
    send_run(2, 1045, 0, 255, 1'b1, 1);
    send_run(2, 1046, 0, 255, 1'b1, 0);
    send_run(2, 1047, 0, 199, 1'b0, 0);

    // Sector 300 of sensor 3 opens at column 2, with table traffic
    grant_delay = 0;
    seed_delay  = 3;
    cfg_plan.push_back(random_cfg(3));
    send_run(3, 2402, 7, 255, 1'b1, 0);
    fork
      send_run(3, 2403, 0, 255, 1'b1, 1);
      begin
        repeat (40) @(negedge clk);
        table_command(1'b0, 1'b1, 100, '0, read_back);
        if (read_back !== azim_image[100])
          fail("azimuth read during traffic");
        marker_word     = random_word();
        elev_image[250] = marker_word;
        table_command(1'b1, 1'b0, 250, marker_word, read_back);
        repeat (3) table_command(1'b0, 1'b0, 0, '0, read_back);
      end
    join
    for (int column = 4; column < 7; column++)
      send_run(3, 2400 + column, 0, 255, 1'b1, 0);
    send_run(3, 2407, 0, 254, 1'b1, 0);

    // Sector 500 of sensor 0, column 7 ends without tlast
    cfg_plan.push_back(random_cfg(0));
    for (int column = 0; column < 7; column++)
      send_run(0, 4000 + column, 0, 255, 1'b1, 0);
    send_run(0, 4007, 0, 255, 1'b0, 0);
    send(0, 4007, 127, 1, 1'b1, 0);

    // Pause with enable low
    enable = 1'b0;
    repeat (20) @(negedge clk);
    enable = 1'b1;

    // Sector 2 of sensor 4 closes sector 500, then ends at once
    cfg_plan.push_back(random_cfg(4));
    send(4, 23, 0, 0, 1'b1, 0);

    repeat (1200) @(negedge clk);
    table_command(1'b0, 1'b0, 250, '0, read_back);
    if (read_back !== marker_word)
      fail("elevation word written during traffic reads back wrong");

    // Totals
    if (sectors_checked != 5)
      fail($sformatf("%0d sectors closed, expected 5", sectors_checked));
    if (closed_sectors.size() != 0 || model_sector != null)
      fail("model holds a sector the design never closed");
    if (stall_reported != stall_cycles)
      fail($sformatf("stall reported %0d, seen %0d", stall_reported, stall_cycles));
    if (table_dones != table_commands)
      fail($sformatf("%0d table commands gave %0d tbl_done pulses", table_commands, table_dones));
    if (malformed_reported != model_malformed)
      fail($sformatf("malformed reported %0d, expected %0d", malformed_reported, model_malformed));
    if (open || open_req || pts_tready !== 1'b1)
      fail("not idle at the end");
    $display("stall cycles %0d, malformed %0d", stall_cycles, model_malformed);

    if (errors == 0)
      $display("PASS pcs_ingest_tb");
    else
      $error("FAIL pcs_ingest_tb: %0d errors", errors);
    $finish;
  end

endmodule
