// ============================================================================
// pcs_run_former.sv
// Ground test, run break and label allocation
// ============================================================================

module pcs_run_former
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // bank hand-over
  input  logic          lbl_start,
  /* verilator lint_off UNUSEDSIGNAL */
  input  pcs_cfg_t      lbl_cfg,        // thresholds and band edges only
  /* verilator lint_on UNUSEDSIGNAL */
  input  fit_result_t   lbl_fit,
  input  sector_info_t  lbl_info,
  output logic          lbl_rd_en,
  output logic [9:0]    lbl_rd_word,
  input  logic [127:0]  lbl_rd_data,
  output logic          lbl_release,
  output logic          lbl_done,
  output logic          merger_clk_en,
  output logic          ev_overflow,

  // label beats
  output logic [63:0]   label_beat_data,
  output logic          label_beat_last,
  output logic          label_beat_valid,
  input  logic          label_beat_ready,

  // ring entries to the merger
  output logic          entry_valid,
  input  logic          entry_ready,
  output logic          entry_end,
  output logic [7:0]    entry_label,
  output logic          entry_fresh,
  output logic          entry_init,
  output logic          entry_union,
  output logic [7:0]    entry_union_label,
  output logic [1:0]    entry_points,
  output logic          entry_continued,
  output logic [95:0]   entry_box,

  // sector summary
  output logic [127:0]  sector_header,
  output fit_result_t   sector_fit,
  output logic [7:0]    sector_labels,
  output logic          sector_overflow,
  input  logic          descriptor_last_taken,
  output logic          label_pass_active
);

  logic               stall;

  // ==========================================================================
  // Sector control
  // ==========================================================================

  logic               active;
  logic               accept_start;
  logic [15:0]        ground_thresh;
  logic [15:0]        run_break;
  logic [15:0]        merge_thresh;
  logic [2:0][15:0]   band_edge;
  fit_result_t        fit;
  sector_info_t       info;
  logic               linked;
  logic               previous_valid;
  logic [2:0]         previous_sensor;
  logic [8:0]         previous_sector;

  assign accept_start      = lbl_start && !active;
  assign merger_clk_en     = !rst_n || active || lbl_start;
  assign label_pass_active = active;
  assign sector_fit        = fit;

  always_ff @(posedge clk) begin
    if (accept_start) begin
      ground_thresh   <= lbl_cfg.ground_thresh;
      run_break       <= lbl_cfg.run_break;
      merge_thresh    <= lbl_cfg.merge_thresh;
      band_edge       <= lbl_cfg.band_edge;
      fit             <= lbl_fit;
      info            <= lbl_info;
      previous_sensor <= lbl_info.sensor;
      previous_sector <= lbl_info.sector;
    end
  end

  // The sector is linked when the ring state holds this sensor's preceding
  // sector, which a core reset forgets.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active         <= 1'b0;
      linked         <= 1'b0;
      previous_valid <= 1'b0;
      lbl_done       <= 1'b0;
    end else begin
      lbl_done <= active && descriptor_last_taken;
      if (accept_start) begin
        active         <= 1'b1;
        linked         <= previous_valid
                          && lbl_info.sensor == previous_sensor
                          && lbl_info.sector == previous_sector + 9'd1;
        previous_valid <= 1'b1;
      end else if (descriptor_last_taken) begin
        active <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Bank reads
  // ==========================================================================

  logic [10:0]        issue_word;
  logic [1:0]         read_pending;
  logic [1:0]         read_last;
  logic [1:0]         return_count;
  logic               return_valid;
  logic               return_pop;
  logic [127:0]       return_word;
  logic [1:0][1:0]    arrival_band;
  logic [1:0][1:0]    return_band;
  logic [2:0]         outstanding;

  // Every word in flight must fit the return FIFO, because the bank's data
  // arrives two cycles after the read whatever the pipeline does.
  assign return_pop  = return_valid && !stall;
  assign outstanding = 3'(return_count) + 3'(read_pending[0]) + 3'(read_pending[1]) - 3'(return_pop);
  assign lbl_rd_en   = !issue_word[10] && outstanding <= 3'd2;
  assign lbl_rd_word = issue_word[9:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_word   <= 11'd1024;
      read_pending <= '0;
      read_last    <= '0;
      lbl_release  <= 1'b0;
    end else begin
      if (accept_start)
        issue_word <= '0;
      else if (lbl_rd_en)
        issue_word <= issue_word + 11'd1;
      read_pending <= {read_pending[0], lbl_rd_en};
      read_last    <= {read_last[0], lbl_rd_en && issue_word[9:0] == 10'h3FF};
      lbl_release  <= read_pending[1] && read_last[1];
    end
  end

  // The band of each return is found as its word arrives, so the plane
  // select after the FIFO is a plain multiplexer.
  always_comb begin
    for (int i = 0; i < 2; i++) begin
      if (lbl_rd_data[64*i+48 +: 16] < band_edge[0])
        arrival_band[i] = 2'd0;
      else if (lbl_rd_data[64*i+48 +: 16] < band_edge[1])
        arrival_band[i] = 2'd1;
      else if (lbl_rd_data[64*i+48 +: 16] < band_edge[2])
        arrival_band[i] = 2'd2;
      else
        arrival_band[i] = 2'd3;
    end
  end

  pcs_fifo #(.WIDTH(132), .DEPTH(3)) u_return_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (read_pending[1]),
    .push_data ({arrival_band, lbl_rd_data}),
    .pop       (return_pop),
    .head      ({return_band, return_word}),
    .not_empty (return_valid),
    .count     (return_count)
  );

  // ==========================================================================
  // Plane select
  // ==========================================================================

  logic               select_valid;
  logic [9:0]         select_word;
  logic [1:0][63:0]   select_point;
  plane_t [1:0]       select_plane;
  logic [9:0]         next_word;

  always_ff @(posedge clk) begin
    if (!rst_n)
      select_valid <= 1'b0;
    else if (!stall)
      select_valid <= return_valid;
  end

  always_ff @(posedge clk) begin
    if (accept_start)
      next_word <= '0;
    else if (return_pop)
      next_word <= next_word + 10'd1;
    if (return_pop) begin
      select_word  <= next_word;
      select_point <= return_word;
      for (int i = 0; i < 2; i++)
        select_plane[i] <= fit.plane[return_band[i]];
    end
  end

  // ==========================================================================
  // Partial products
  // ==========================================================================

  // Each product a * x is split at the low byte of x, as a * x[15:8] * 256
  // plus a * x[7:0], and the halves are added in the next stage.
  logic               part_valid;
  logic [9:0]         part_word;
  logic [1:0][63:0]   part_point;
  logic signed [23:0] part_ax_low [2];
  logic signed [23:0] part_ax_high [2];
  logic signed [23:0] part_by_low [2];
  logic signed [23:0] part_by_high [2];
  logic signed [17:0] part_zc [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      part_valid <= 1'b0;
    else if (!stall)
      part_valid <= select_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && select_valid) begin
      part_word  <= select_word;
      part_point <= select_point;
      for (int i = 0; i < 2; i++) begin
        part_ax_low[i]  <= select_plane[i].a * $signed({1'b0, select_point[i][7:0]});
        part_ax_high[i] <= select_plane[i].a * $signed(select_point[i][15:8]);
        part_by_low[i]  <= select_plane[i].b * $signed({1'b0, select_point[i][23:16]});
        part_by_high[i] <= select_plane[i].b * $signed(select_point[i][31:24]);
        part_zc[i]      <= 18'($signed(select_point[i][47:32])) - 18'(select_plane[i].c);
      end
    end
  end

  // ==========================================================================
  // Plane sums
  // ==========================================================================

  logic               product_valid;
  logic [9:0]         product_word;
  logic [1:0][63:0]   product_point;
  logic signed [32:0] product_sum [2];
  logic signed [17:0] product_zc [2];

  always_ff @(posedge clk) begin
    if (!rst_n)
      product_valid <= 1'b0;
    else if (!stall)
      product_valid <= part_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && part_valid) begin
      product_word  <= part_word;
      product_point <= part_point;
      for (int i = 0; i < 2; i++) begin
        product_sum[i] <= 33'(part_ax_low[i]) + (33'(part_ax_high[i]) <<< 8)
                          + 33'(part_by_low[i]) + (33'(part_by_high[i]) <<< 8);
        product_zc[i]  <= part_zc[i];
      end
    end
  end

  // ==========================================================================
  // Heights
  // ==========================================================================

  logic               height_valid;
  logic [9:0]         height_word;
  logic [1:0][63:0]   height_point;
  logic signed [19:0] height_value [2];
  logic               height_close;
  logic [16:0]        range_gap;

  always_comb begin
    range_gap = 17'(product_point[0][63:48]) - 17'(product_point[1][63:48]);
    if (range_gap[16])
      range_gap = -range_gap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      height_valid <= 1'b0;
    else if (!stall)
      height_valid <= product_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && product_valid) begin
      height_word  <= product_word;
      height_point <= product_point;
      height_close <= range_gap <= 17'(merge_thresh);
      for (int i = 0; i < 2; i++)
        height_value[i] <= 20'(product_zc[i]) - 20'(product_sum[i] >>> 14);
    end
  end

  // ==========================================================================
  // Ground test and run point
  // ==========================================================================

  logic               class_valid;
  logic [9:0]         class_word;
  logic [1:0][15:0]   class_height;
  logic [1:0][1:0]    class_code;
  logic [1:0]         class_use;
  logic               class_selected;
  logic [15:0]        class_range;
  logic [1:0]         class_points;
  logic [1:0]         class_ground;
  logic               class_unclustered;
  logic [95:0]        class_box;
  logic [1:0]         point_present;
  logic [1:0]         point_ground;
  logic [1:0]         point_obstacle;
  logic [1:0]         point_use;
  logic signed [19:0] ground_limit;
  logic [95:0]        both_box;

  assign ground_limit = 20'(ground_thresh);

  // Box of both returns, x, y and z minimum then maximum
  always_comb begin
    for (int axis = 0; axis < 3; axis++) begin
      if ($signed(height_point[0][16*axis +: 16]) < $signed(height_point[1][16*axis +: 16]))
        both_box[32*axis +: 32] = {height_point[1][16*axis +: 16], height_point[0][16*axis +: 16]};
      else
        both_box[32*axis +: 32] = {height_point[0][16*axis +: 16], height_point[1][16*axis +: 16]};
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      point_present[i]  = height_point[i][63:48] != 16'd0;
      point_ground[i]   = point_present[i] && height_value[i] <= ground_limit && height_value[i] >= -ground_limit;
      point_obstacle[i] = point_present[i] && !point_ground[i];
    end
    point_use[0] = point_obstacle[0];
    point_use[1] = point_obstacle[1] && (!point_obstacle[0] || height_close);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      class_valid <= 1'b0;
    else if (!stall)
      class_valid <= height_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && height_valid) begin
      class_word        <= height_word;
      class_use         <= point_use;
      class_selected    <= point_obstacle != 2'b00;
      class_range       <= point_obstacle[0] ? height_point[0][63:48] :
                           point_obstacle[1] ? height_point[1][63:48] : 16'd0;
      class_points      <= 2'(point_use[0]) + 2'(point_use[1]);
      class_ground      <= point_ground;
      class_unclustered <= point_obstacle[0] && point_obstacle[1] && !height_close;
      for (int i = 0; i < 2; i++) begin
        if (!point_present[i])
          class_code[i] <= 2'd0;
        else if (point_ground[i])
          class_code[i] <= 2'd1;
        else if (point_use[i])
          class_code[i] <= 2'd2;
        else
          class_code[i] <= 2'd3;
        if (!point_present[i])
          class_height[i] <= 16'd0;
        else if (height_value[i] > 20'sd32767)
          class_height[i] <= 16'h7FFF;
        else if (height_value[i] < -20'sd32768)
          class_height[i] <= 16'h8000;
        else
          class_height[i] <= height_value[i][15:0];
      end
      if (point_use == 2'b11)
        class_box <= both_box;
      else
        for (int axis = 0; axis < 3; axis++) begin
          class_box[32*axis +: 16]    <= height_point[point_use[1]][16*axis +: 16];
          class_box[32*axis+16 +: 16] <= height_point[point_use[1]][16*axis +: 16];
        end
    end
  end

  // ==========================================================================
  // Ring state compare
  // ==========================================================================

  logic               state_valid;
  logic [9:0]         state_word;
  logic [1:0][15:0]   state_height;
  logic [1:0][1:0]    state_code;
  logic [1:0]         state_use;
  logic               state_selected;
  logic [15:0]        state_range;
  logic [1:0]         state_points;
  logic [1:0]         state_ground;
  logic               state_unclustered;
  logic [95:0]        state_box;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]        ring_read_data; // bits 31:25 of each half are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]         ring_label;
  logic [16:0]        break_threshold;
  logic [17:0]        break_low;
  logic [17:0]        break_high;
  logic [15:0]        state_low;
  logic [15:0]        state_high;
  logic [1:0]         state_match;
  logic [16:0]        below_gap;
  logic [15:0]        below_range;
  logic               below_selected;

  assign ring_label = state_word[0] ? ring_read_data[55:48] : ring_read_data[23:16];

  // The window R - T to R + T is registered a stage ahead of the ring-state
  // read, so the read data meets only two comparators before decide_match.
  // The threshold may use only the point's own range and the bank's settings.
  assign break_threshold = 17'(run_break);
  assign break_low       = 18'(class_range) - 18'(break_threshold);
  assign break_high      = 18'(class_range) + 18'(break_threshold);

  // Both rings of the read word are compared, and the ring is chosen after
  // the compare, to keep the word select off the run break path.
  always_comb begin
    for (int half = 0; half < 2; half++)
      state_match[half] = ring_read_data[32*half+24]
                          && ring_read_data[32*half +: 16] >= state_low
                          && ring_read_data[32*half +: 16] <= state_high;
    below_gap = 17'(state_range) - 17'(below_range);
    if (below_gap[16])
      below_gap = -below_gap;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      state_valid <= 1'b0;
    else if (!stall)
      state_valid <= class_valid;
  end

  always_ff @(posedge clk) begin
    if (!stall && class_valid) begin
      state_word        <= class_word;
      state_height      <= class_height;
      state_code        <= class_code;
      state_use         <= class_use;
      state_selected    <= class_selected;
      state_range       <= class_range;
      state_low         <= break_low[17:16] != 2'd0 ? 16'd0 : break_low[15:0];
      state_high        <= break_high[17:16] != 2'd0 ? 16'hFFFF : break_high[15:0];
      state_points      <= class_points;
      state_ground      <= class_ground;
      state_unclustered <= class_unclustered;
      state_box         <= class_box;
    end
  end

  // ==========================================================================
  // Label decision
  // ==========================================================================

  logic               decide_valid;
  logic [9:0]         decide_word;
  logic [1:0][15:0]   decide_height;
  logic [1:0][1:0]    decide_code;
  logic [1:0]         decide_use;
  logic               decide_selected;
  logic [15:0]        decide_range;
  logic [1:0]         decide_points;
  logic [1:0]         decide_ground;
  logic               decide_unclustered;
  logic [95:0]        decide_box;
  logic               decide_match;
  logic               decide_below;
  logic [7:0]         decide_state_label;
  logic [7:0]         below_label;
  logic [7:0]         next_label;
  logic               overflow_used;
  logic               continue_run;
  logic               join_below;
  logic               open_run;
  logic [7:0]         run_label;
  logic               commit;
  logic               ring_write;
  logic [31:0]        ring_update;
  logic [31:0]        ring_even;
  logic [11:0]        ground_count;
  logic [11:0]        clustered_count;
  logic [11:0]        unclustered_count;
  logic [11:0]        overflow_count;
  logic               entry_push;
  logic               entry_full;
  logic [1:0]         entry_count;
  logic               end_pending;
  logic [118:0]       entry_data;
  logic [118:0]       entry_head;

  always_ff @(posedge clk) begin
    if (!rst_n)
      decide_valid <= 1'b0;
    else if (!stall)
      decide_valid <= state_valid;
  end

  // Previous ring of the column, for the merge below
  always_ff @(posedge clk) begin
    if (!stall && state_valid) begin
      decide_word        <= state_word;
      decide_height      <= state_height;
      decide_code        <= state_code;
      decide_use         <= state_use;
      decide_selected    <= state_selected;
      decide_range       <= state_range;
      decide_points      <= state_points;
      decide_ground      <= state_ground;
      decide_unclustered <= state_unclustered;
      decide_box         <= state_box;
      decide_match       <= state_match[state_word[0]];
      decide_state_label <= ring_label;
      decide_below       <= state_word[6:0] != 7'd0 && below_selected && below_gap <= 17'(merge_thresh);
      below_range        <= state_range;
      below_selected     <= state_selected;
    end
  end

  // Column 0 never continues a run, because labels restart every sector.
  assign continue_run = decide_selected && decide_match && decide_word[9:7] != 3'd0;
  assign join_below   = decide_selected && decide_below;
  assign open_run     = decide_selected && !continue_run && !join_below;
  assign run_label    = !decide_selected ? 8'd0 :
                        continue_run     ? decide_state_label :
                        join_below       ? below_label : next_label;

  assign stall       = decide_valid && (!label_beat_ready || (decide_selected && entry_full));
  assign commit      = decide_valid && !stall;
  assign ring_update = {7'd0, decide_selected, run_label, decide_range};
  assign ring_write  = commit && decide_word[0];

  logic ring_read;
  logic ring_clk;

  assign ring_read = stall ? state_valid : class_valid;

  // The ring state is clocked only in cycles that read or write it. The
  // layout's scan step ties the test enable to scan_en, as for the gates
  // that synthesis infers.
  pcs_clock_gate u_ring_state_gate (
    .clk     (clk),
    .en      (ring_read || ring_write),
    .test_en (1'b0),
    .gclk    (ring_clk)
  );

  // Both rings of a word are written together, so the ring-state word is
  // never read and written in one cycle. A stalled item reads its ring
  // again, so the read data is always one cycle old.
  pcs_regfile_64x64 u_ring_state (
    .clk     (ring_clk),
    .rd_en   (ring_read),
    .rd_addr (stall ? state_word[6:1] : class_word[6:1]),
    .rd_data (ring_read_data),
    .wr_en   (ring_write),
    .wr_addr (decide_word[6:1]),
    .wr_mask ({64{1'b1}}),
    .wr_data ({ring_update, ring_even})
  );

  always_ff @(posedge clk) begin
    if (commit && !decide_word[0])
      ring_even <= ring_update;
    if (commit && decide_selected)
      below_label <= run_label;
  end

  // Labels and counts
  always_ff @(posedge clk) begin
    if (!rst_n || accept_start) begin
      next_label        <= 8'd1;
      overflow_used     <= 1'b0;
      ground_count      <= '0;
      clustered_count   <= '0;
      unclustered_count <= '0;
      overflow_count    <= '0;
      end_pending       <= 1'b0;
      ev_overflow       <= 1'b0;
    end else begin
      ev_overflow <= commit && decide_selected && !continue_run && run_label == 8'hFF;
      if (commit) begin
        if (open_run && next_label != 8'hFF)
          next_label <= next_label + 8'd1;
        if (open_run && next_label == 8'hFF)
          overflow_used <= 1'b1;
        ground_count      <= ground_count + 12'(decide_ground[0]) + 12'(decide_ground[1]);
        clustered_count   <= clustered_count + 12'(decide_points);
        unclustered_count <= unclustered_count + 12'(decide_unclustered);
        if (run_label == 8'hFF)
          overflow_count <= overflow_count + 12'(decide_points);
      end
      if (commit && decide_word == 10'h3FF)
        end_pending <= 1'b1;
      else if (!entry_full)
        end_pending <= 1'b0;
    end
  end

  // ==========================================================================
  // Outputs
  // ==========================================================================

  assign label_beat_valid = decide_valid && !(decide_selected && entry_full);
  assign label_beat_last  = decide_word == 10'h3FF;
  assign label_beat_data  = {decide_height[1], decide_height[0], 2'b00, decide_word,
                             decide_code[1], decide_code[0],
                             decide_use[1] ? run_label : 8'd0,
                             decide_use[0] ? run_label : 8'd0};

  // Entry fields, last first: end, label, fresh, init, union, union label,
  // points, continued, box
  assign entry_push = (commit && decide_selected) || (end_pending && !entry_full);
  assign entry_data = end_pending ? {1'b1, 118'd0} :
                      {1'b0,
                       run_label,
                       open_run && (next_label != 8'hFF || !overflow_used),
                       open_run && next_label != 8'hFF,
                       continue_run && join_below && decide_state_label != below_label
                         && decide_state_label != 8'hFF && below_label != 8'hFF,
                       below_label,
                       decide_points,
                       linked && decide_match && decide_word[9:7] == 3'd0,
                       decide_box};

  pcs_fifo #(.WIDTH(119), .DEPTH(2)) u_entry_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (entry_push),
    .push_data (entry_data),
    .pop       (entry_valid && entry_ready),
    .head      (entry_head),
    .not_empty (entry_valid),
    .count     (entry_count)
  );

  assign entry_full = entry_count == 2'd2;

  assign {entry_end, entry_label, entry_fresh, entry_init, entry_union, entry_union_label,
          entry_points, entry_continued, entry_box} = entry_head;

  // Header counts never reach the 16-bit saturation, since a sector holds
  // 2,048 points.
  assign sector_labels   = next_label - 8'd1;
  assign sector_overflow = overflow_used;
  assign sector_header   = {info.dropped, info.filled,
                            4'd0, overflow_count, 4'd0, unclustered_count,
                            4'd0, clustered_count, 4'd0, ground_count,
                            6'd0, 9'(sector_labels) + 9'(overflow_used),
                            fit.degenerate, linked, info.sector, info.sensor};

endmodule
