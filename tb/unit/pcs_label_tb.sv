// ============================================================================
// pcs_label_tb.sv
// Run former, merger and output stream testbench
// ============================================================================

`timescale 1ps / 1ps

module pcs_label_tb;
  import pcs_pkg::*;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int CLOCK_HALF_PS  = 588;
  localparam int WORDS          = 1024;
  localparam int RECORD_SLOTS   = 260;
  localparam int PARAM_SLOTS    = 32;
  localparam int MAX_SECTORS    = 32;
  localparam int RESET_CYCLES   = 34;
  localparam int SECTOR_TIMEOUT = 40000;

  // ==========================================================================
  // Clock, reset and vectors
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  string         vector_folder;
  int            ready_percent;
  int            seed;
  int            sector_count;
  int            errors = 0;
  logic          settled = 1'b0;
  longint        cycle = 0;

  logic [31:0]   params      [PARAM_SLOTS * MAX_SECTORS];
  logic [127:0]  bank        [WORDS * MAX_SECTORS];
  logic [63:0]   labels      [WORDS * MAX_SECTORS];
  logic [128:0]  descriptors [RECORD_SLOTS * MAX_SECTORS];

  initial begin
    clk = 1'b0;
    forever #(CLOCK_HALF_PS) clk = !clk;
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  initial begin
    int file;
    if (!$value$plusargs("vectors=%s", vector_folder))
      vector_folder = "vectors";
    if (!$value$plusargs("ready=%d", ready_percent))
      ready_percent = 100;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    file = $fopen({vector_folder, "/count.txt"}, "r");
    if (file == 0)
      $fatal(1, "no vectors in %s", vector_folder);
    void'($fscanf(file, "%d", sector_count));
    $fclose(file);
    if (sector_count < 1 || sector_count > MAX_SECTORS)
      $fatal(1, "bad sector count %0d", sector_count);
    $readmemh({vector_folder, "/params.hex"}, params);
    $readmemh({vector_folder, "/bank.hex"}, bank);
    $readmemh({vector_folder, "/labels.hex"}, labels);
    $readmemh({vector_folder, "/descriptors.hex"}, descriptors);
  end

  function automatic logic [31:0] param(int sector, int slot);
    return params[sector * PARAM_SLOTS + slot];
  endfunction

  // ==========================================================================
  // Design
  // ==========================================================================

  logic          lbl_start;
  pcs_cfg_t      lbl_cfg;
  fit_result_t   lbl_fit;
  sector_info_t  lbl_info;
  logic          lbl_rd_en;
  logic [9:0]    lbl_rd_word;
  logic [127:0]  lbl_rd_data;
  logic          lbl_release;
  logic          lbl_done;
  logic          merger_clk_en;
  logic          merger_clk;
  logic          ev_overflow;
  logic [63:0]   label_beat_data;
  logic          label_beat_last;
  logic          label_beat_valid;
  logic          label_beat_ready;
  logic          entry_valid;
  logic          entry_ready;
  logic          entry_end;
  logic [7:0]    entry_label;
  logic          entry_fresh;
  logic          entry_init;
  logic          entry_union;
  logic [7:0]    entry_union_label;
  logic [1:0]    entry_points;
  logic          entry_continued;
  logic [95:0]   entry_box;
  logic [127:0]  sector_header;
  fit_result_t   sector_fit;
  logic [7:0]    sector_labels;
  logic          sector_overflow;
  logic [127:0]  descriptor_beat_data;
  logic          descriptor_beat_last;
  logic          descriptor_beat_valid;
  logic          descriptor_beat_ready;
  logic          descriptor_last_taken;
  logic          label_pass_active;
  logic [63:0]   lbl_tdata;
  logic          lbl_tvalid;
  logic          lbl_tlast;
  logic          lbl_tready;
  logic [127:0]  dsc_tdata;
  logic          dsc_tvalid;
  logic          dsc_tlast;
  logic          dsc_tready;
  logic          ev_sector_done;
  logic          empty;

  pcs_run_former u_run_former (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .lbl_start             (lbl_start),
    .lbl_cfg               (lbl_cfg),
    .lbl_fit               (lbl_fit),
    .lbl_info              (lbl_info),
    .lbl_rd_en             (lbl_rd_en),
    .lbl_rd_word           (lbl_rd_word),
    .lbl_rd_data           (lbl_rd_data),
    .lbl_release           (lbl_release),
    .lbl_done              (lbl_done),
    .merger_clk_en         (merger_clk_en),
    .ev_overflow           (ev_overflow),
    .label_beat_data       (label_beat_data),
    .label_beat_last       (label_beat_last),
    .label_beat_valid      (label_beat_valid),
    .label_beat_ready      (label_beat_ready),
    .entry_valid           (entry_valid),
    .entry_ready           (entry_ready),
    .entry_end             (entry_end),
    .entry_label           (entry_label),
    .entry_fresh           (entry_fresh),
    .entry_init            (entry_init),
    .entry_union           (entry_union),
    .entry_union_label     (entry_union_label),
    .entry_points          (entry_points),
    .entry_continued       (entry_continued),
    .entry_box             (entry_box),
    .sector_header         (sector_header),
    .sector_fit            (sector_fit),
    .sector_labels         (sector_labels),
    .sector_overflow       (sector_overflow),
    .descriptor_last_taken (descriptor_last_taken),
    .label_pass_active     (label_pass_active)
  );

  pcs_clock_gate u_merger_gate (
    .clk     (clk),
    .en      (merger_clk_en),
    .test_en (1'b0),
    .gclk    (merger_clk)
  );

  pcs_merger u_merger (
    .clk                   (merger_clk),
    .rst_n                 (rst_n),
    .entry_valid           (entry_valid),
    .entry_ready           (entry_ready),
    .entry_end             (entry_end),
    .entry_label           (entry_label),
    .entry_fresh           (entry_fresh),
    .entry_init            (entry_init),
    .entry_union           (entry_union),
    .entry_union_label     (entry_union_label),
    .entry_points          (entry_points),
    .entry_continued       (entry_continued),
    .entry_box             (entry_box),
    .sector_header         (sector_header),
    .sector_fit            (sector_fit),
    .sector_labels         (sector_labels),
    .sector_overflow       (sector_overflow),
    .descriptor_beat_data  (descriptor_beat_data),
    .descriptor_beat_last  (descriptor_beat_last),
    .descriptor_beat_valid (descriptor_beat_valid),
    .descriptor_beat_ready (descriptor_beat_ready)
  );

  pcs_out_stream u_out_stream (
    .clk                   (clk),
    .rst_n                 (rst_n),
    .label_beat_data       (label_beat_data),
    .label_beat_last       (label_beat_last),
    .label_beat_valid      (label_beat_valid),
    .label_beat_ready      (label_beat_ready),
    .descriptor_beat_data  (descriptor_beat_data),
    .descriptor_beat_last  (descriptor_beat_last),
    .descriptor_beat_valid (descriptor_beat_valid),
    .descriptor_beat_ready (descriptor_beat_ready),
    .descriptor_last_taken (descriptor_last_taken),
    .label_pass_active     (label_pass_active),
    .lbl_tdata             (lbl_tdata),
    .lbl_tvalid            (lbl_tvalid),
    .lbl_tlast             (lbl_tlast),
    .lbl_tready            (lbl_tready),
    .dsc_tdata             (dsc_tdata),
    .dsc_tvalid            (dsc_tvalid),
    .dsc_tlast             (dsc_tlast),
    .dsc_tready            (dsc_tready),
    .ev_sector_done        (ev_sector_done),
    .empty                 (empty)
  );

  // ==========================================================================
  // Bank model
  // ==========================================================================

  // Data follows the read by exactly two cycles and is unknown otherwise.
  int            bank_sector = 0;
  logic [1:0]    read_valid = 2'b00;
  logic [9:0]    read_word [2];
  int            next_read = 0;
  logic          released = 1'b1;

  always @(posedge clk) begin
    read_valid   <= {read_valid[0], lbl_rd_en === 1'b1};
    read_word[0] <= lbl_rd_word;
    read_word[1] <= read_word[0];
  end

  assign lbl_rd_data = read_valid[1] ? bank[bank_sector * WORDS + int'(read_word[1])] : 'x;

  always @(posedge clk) begin
    if (rst_n && lbl_rd_en === 1'b1) begin
      if (released || int'(lbl_rd_word) != next_read) begin
        $error("read of word %0d, expected %0d (released %0d)", lbl_rd_word, next_read, released);
        errors++;
      end
      next_read <= next_read + 1;
    end
    if (rst_n && lbl_release === 1'b1) begin
      if (released || next_read != WORDS) begin
        $error("release after %0d reads", next_read);
        errors++;
      end
      released <= 1'b1;
    end
  end

  // ==========================================================================
  // Stream sinks
  // ==========================================================================

  int            label_index = 0;
  int            label_base = 0;
  int            descriptor_base = 0;
  int            descriptor_sector = 0;
  int            descriptor_index = 0;
  int            done_count = 0;
  int            sector_done_count = 0;
  int            overflow_events = 0;
  logic [63:0]   held_label;
  logic          label_held = 1'b0;
  logic [128:0]  held_descriptor;
  logic          descriptor_held = 1'b0;

  always @(posedge clk) begin
    lbl_tready <= ($urandom % 100) < ready_percent;
    dsc_tready <= ($urandom % 100) < ready_percent;
  end

  // Label beats in order, held while not taken
  always @(posedge clk) begin
    if (!rst_n) begin
      label_index <= label_base;
      label_held  <= 1'b0;
    end else begin
      if (label_held && (lbl_tvalid !== 1'b1 || lbl_tdata !== held_label)) begin
        $error("label beat changed before it was taken");
        errors++;
      end
      label_held <= lbl_tvalid === 1'b1 && lbl_tready !== 1'b1;
      held_label <= lbl_tdata;
      if (lbl_tvalid === 1'b1 && lbl_tready === 1'b1) begin
        if (lbl_tdata !== labels[label_index] || lbl_tlast !== (label_index % WORDS == WORDS - 1)) begin
          $error("label beat %0d of sector %0d: got %h last %b, expected %h", label_index % WORDS,
                 label_index / WORDS, lbl_tdata, lbl_tlast, labels[label_index]);
          errors++;
        end
        label_index <= label_index + 1;
      end
    end
  end

  // Descriptor beats in order, held while not taken
  always @(posedge clk) begin
    if (!rst_n) begin
      descriptor_sector <= descriptor_base;
      descriptor_index  <= 0;
      descriptor_held   <= 1'b0;
    end else begin
      if (descriptor_held && (dsc_tvalid !== 1'b1 || {dsc_tlast, dsc_tdata} !== held_descriptor)) begin
        $error("descriptor beat changed before it was taken");
        errors++;
      end
      descriptor_held <= dsc_tvalid === 1'b1 && dsc_tready !== 1'b1;
      held_descriptor <= {dsc_tlast, dsc_tdata};
      if (dsc_tvalid === 1'b1 && dsc_tready === 1'b1) begin
        if ({dsc_tlast, dsc_tdata} !== descriptors[descriptor_sector * RECORD_SLOTS + descriptor_index]) begin
          $error("descriptor beat %0d of sector %0d: got %b %h, expected %h", descriptor_index,
                 descriptor_sector, dsc_tlast, dsc_tdata,
                 descriptors[descriptor_sector * RECORD_SLOTS + descriptor_index]);
          errors++;
        end
        if (dsc_tlast === 1'b1) begin
          if (descriptor_index + 1 != int'(param(descriptor_sector, 28))) begin
            $error("sector %0d ended after %0d descriptor beats", descriptor_sector, descriptor_index + 1);
            errors++;
          end
          descriptor_sector <= descriptor_sector + 1;
          descriptor_index  <= 0;
        end else begin
          descriptor_index <= descriptor_index + 1;
        end
      end
    end
  end

  // Pulses are registered, so the last one may fall in a later reset's
  // first cycle.
  always @(posedge clk) begin
    if (settled) begin
      done_count        <= done_count + int'(lbl_done === 1'b1);
      sector_done_count <= sector_done_count + int'(ev_sector_done === 1'b1);
      overflow_events   <= overflow_events + int'(ev_overflow === 1'b1);
    end
  end

  // ==========================================================================
  // Unknown control outputs
  // ==========================================================================


  always @(posedge clk) begin
    if (settled) begin
      if ($isunknown({lbl_rd_en, lbl_release, lbl_done, merger_clk_en, ev_overflow, lbl_tvalid,
                      dsc_tvalid, ev_sector_done, empty, label_beat_valid, descriptor_beat_valid,
                      entry_valid, entry_ready})) begin
        $error("unknown control output after reset");
        errors++;
      end
      if ((lbl_tvalid === 1'b1 && $isunknown({lbl_tlast, lbl_tdata}))
          || (dsc_tvalid === 1'b1 && $isunknown({dsc_tlast, dsc_tdata}))) begin
        $error("unknown stream data");
        errors++;
      end
    end
    if (!rst_n && merger_clk_en !== 1'b1) begin
      $error("merger clock gated during reset");
      errors++;
    end
  end

  // ==========================================================================
  // Sectors
  // ==========================================================================

  longint        start_cycle;
  longint        pass_cycle;
  longint        done_cycle;

  always @(posedge clk) begin
    if (u_run_former.label_beat_valid && label_beat_ready && u_run_former.label_beat_last)
      pass_cycle <= cycle;
  end

  task automatic apply_reset();
    rst_n <= 1'b0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n <= 1'b1;
  endtask

  // Fields that the label pass never uses stay unknown.
  task automatic start_sector(int sector);
    pcs_cfg_t     cfg;
    fit_result_t  fit;
    sector_info_t info;
    cfg                     = 'x;
    cfg.ground_thresh   = 16'(param(sector, 0));
    cfg.run_break       = 16'(param(sector, 1));
    cfg.merge_thresh    = 16'(param(sector, 2));
    for (int band = 0; band < 3; band++)
      cfg.band_edge[band] = 16'(param(sector, 3 + band));
    for (int band = 0; band < 4; band++) begin
      fit.plane[band].a = 16'(param(sector, 6 + band));
      fit.plane[band].b = 16'(param(sector, 10 + band));
      fit.plane[band].c = 16'(param(sector, 14 + band));
      fit.points[band]  = 12'(param(sector, 18 + band));
    end
    fit.degenerate      = 4'(param(sector, 22));
    fit.seed_degenerate = 4'(param(sector, 23));
    info.sensor         = 3'(param(sector, 24));
    info.sector         = 9'(param(sector, 25));
    info.filled         = 16'(param(sector, 26));
    info.dropped        = 16'(param(sector, 27));
    bank_sector             = sector;
    next_read               = 0;
    released                = 1'b0;
    lbl_start              <= 1'b1;
    lbl_cfg                <= cfg;
    lbl_fit                <= fit;
    lbl_info               <= info;
    @(posedge clk);
    lbl_start              <= 1'b0;
    lbl_cfg                <= 'x;
    lbl_fit                <= 'x;
    lbl_info               <= 'x;
  endtask

  initial begin
    int     expected_overflow;
    int     timeout;
    int     aborted;
    int     overflow_before;
    lbl_start         = 1'b0;
    lbl_cfg           = 'x;
    lbl_fit           = 'x;
    lbl_info          = 'x;
    rst_n             = 1'b0;
    expected_overflow = 0;
    aborted           = 0;
    repeat (RESET_CYCLES) @(posedge clk);
    rst_n   <= 1'b1;
    @(posedge clk);
    settled <= 1'b1;

    for (int sector = 0; sector < sector_count; sector++) begin
      // A reset between sectors waits for both streams to drain.
      if ((param(sector, 29) & 1) != 0) begin
        timeout = 0;
        while (empty !== 1'b1 && timeout < SECTOR_TIMEOUT) begin
          @(posedge clk);
          timeout++;
        end
        label_base      = sector * WORDS;
        descriptor_base = sector;
        apply_reset();
        @(posedge clk);
      end
      repeat ($urandom % 3) @(posedge clk);

      // A reset in the middle of the label pass loses the sector.
      if ((param(sector, 29) & 4) != 0) begin
        overflow_before = overflow_events;
        start_sector(sector);
        repeat (100 + $urandom % 800) @(posedge clk);
        label_base      = (sector + 1) * WORDS;
        descriptor_base = sector + 1;
        apply_reset();
        expected_overflow += overflow_events - overflow_before;
        aborted++;
        $display("sector %2d: reset in the label pass", sector);
        continue;
      end

      start_cycle = cycle;
      start_sector(sector);
      timeout = 0;
      while (lbl_done !== 1'b1 && timeout < SECTOR_TIMEOUT) begin
        @(posedge clk);
        timeout++;
      end
      if (timeout == SECTOR_TIMEOUT)
        $fatal(1, "sector %0d never finished", sector);
      done_cycle = cycle;
      expected_overflow += int'(param(sector, 31));
      $display("sector %2d: label pass %5d cycles (%4.2f a ring), fold %5d cycles for %3d records (%4.2f a record)%s",
               sector, pass_cycle - start_cycle, real'(pass_cycle - start_cycle) / 1024.0,
               done_cycle - pass_cycle, param(sector, 30),
               param(sector, 30) == 0 ? 0.0 : real'(done_cycle - pass_cycle) / real'(param(sector, 30)),
               (param(sector, 29) & 2) != 0 ? ", chain scene" : "");
    end

    timeout = 0;
    while ((empty !== 1'b1 || descriptor_sector != sector_count) && timeout < SECTOR_TIMEOUT) begin
      @(posedge clk);
      timeout++;
    end
    repeat (4) @(posedge clk);

    if (label_index != sector_count * WORDS) begin
      $error("%0d label beats, expected %0d", label_index, sector_count * WORDS);
      errors++;
    end
    if (descriptor_sector != sector_count || done_count != sector_count - aborted
        || sector_done_count != sector_count - aborted) begin
      $error("%0d descriptor sectors, %0d done pulses, %0d sector-done events for %0d sectors, %0d lost",
             descriptor_sector, done_count, sector_done_count, sector_count, aborted);
      errors++;
    end
    if (overflow_events != expected_overflow) begin
      $error("%0d overflow events, expected %0d", overflow_events, expected_overflow);
      errors++;
    end
    if (errors != 0)
      $fatal(1, "FAIL: %0d errors", errors);
    $display("PASS: %0d sectors, %0d label beats, ready %0d%%", sector_count, label_index, ready_percent);
    $finish;
  end

endmodule
