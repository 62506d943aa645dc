// ============================================================================
// pcs_merger.sv
// Run unions, descriptor table and end-of-sector fold
// ============================================================================

module pcs_merger
  import pcs_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,

  // ring entries
  input  logic          entry_valid,
  output logic          entry_ready,
  input  logic          entry_end,
  input  logic [7:0]    entry_label,
  input  logic          entry_fresh,
  input  logic          entry_init,
  input  logic          entry_union,
  input  logic [7:0]    entry_union_label,
  input  logic [1:0]    entry_points,
  input  logic          entry_continued,
  input  logic [95:0]   entry_box,

  // sector summary
  input  logic [127:0]  sector_header,
  input  fit_result_t   sector_fit,
  input  logic [7:0]    sector_labels,
  input  logic          sector_overflow,

  // descriptor beats
  output logic [127:0]  descriptor_beat_data,
  output logic          descriptor_beat_last,
  output logic          descriptor_beat_valid,
  input  logic          descriptor_beat_ready
);

  typedef struct packed {
    logic [95:0] box;
    logic        continued;
    logic [11:0] points;
  } record_t;

  typedef enum logic [1:0] {PASS, ROOTS, RECORDS} phase_t;
  typedef enum logic [1:0] {UNION_IDLE, UNION_FIND, UNION_RANK, UNION_COMPRESS} union_state_t;
  typedef enum logic [1:0] {ROOT_READ, ROOT_WAIT, ROOT_HOLD, ROOT_DONE} root_state_t;
  typedef enum logic [1:0] {TOTAL_IDLE, TOTAL_LOAD, TOTAL_FLUSHED} total_state_t;

  // Box union, point sum and continuation OR of two records
  function automatic record_t merge_record(record_t left, record_t right);
    record_t result;
    for (int axis = 0; axis < 3; axis++) begin
      if ($signed(left.box[32*axis +: 16]) < $signed(right.box[32*axis +: 16]))
        result.box[32*axis +: 16] = left.box[32*axis +: 16];
      else
        result.box[32*axis +: 16] = right.box[32*axis +: 16];
      if ($signed(left.box[32*axis+16 +: 16]) > $signed(right.box[32*axis+16 +: 16]))
        result.box[32*axis+16 +: 16] = left.box[32*axis+16 +: 16];
      else
        result.box[32*axis+16 +: 16] = right.box[32*axis+16 +: 16];
    end
    result.continued = left.continued || right.continued;
    result.points    = left.points + right.points;
    return result;
  endfunction

  // Table words keep the record beat layout, label and root left blank.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic record_t table_record(logic [127:0] word);
    return {word[127:32], word[28], word[27:16]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [127:0] record_word(record_t record);
    return {record.box, 3'd0, record.continued, record.points, 16'd0};
  endfunction

  phase_t             phase;
  logic               desc_ce;
  logic               desc_we;
  logic [7:0]         desc_addr;
  logic [127:0]       desc_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0]       desc_rdata;     // bits 31:29 and 15:0 are blank
  logic [31:0]        equiv_rdata;    // bits 31:11 are spare
  /* verilator lint_on UNUSEDSIGNAL */
  logic               equiv_ce;
  logic               equiv_we;
  logic [7:0]         equiv_addr;
  logic [10:0]        equiv_wdata;
  logic [7:0]         parent;
  logic [2:0]         rank;

  assign parent = equiv_rdata[7:0];
  assign rank   = equiv_rdata[10:8];

  pcs_sram_256x128 u_desc_table (
    .clk   (clk),
    .ce    (desc_ce),
    .we    (desc_we),
    .addr  (desc_addr),
    .wdata (desc_wdata),
    .rdata (desc_rdata)
  );

  pcs_sram_256x32 u_equiv_table (
    .clk   (clk),
    .ce    (equiv_ce),
    .we    (equiv_we),
    .addr  (equiv_addr),
    .wdata ({21'd0, equiv_wdata}),
    .rdata (equiv_rdata)
  );

  // ==========================================================================
  // Descriptor cache
  // ==========================================================================

  // The current label's record stays in flops during the label pass and
  // the current root's during the fold.
  logic               cache_valid;
  logic [7:0]         cache_label;
  record_t            cache_record;
  record_t            entry_record;
  logic               entry_has_op;
  logic               entry_same;
  logic               op_full;
  logic               desc_loading;
  logic               pass_done;

  assign entry_record = {entry_box, entry_continued, 10'd0, entry_points};
  assign entry_has_op = entry_init || entry_union;
  assign entry_same   = cache_valid && entry_label == cache_label;

  // ==========================================================================
  // Union queue
  // ==========================================================================

  logic               op_push;
  logic               op_pop;
  logic [16:0]        op_head;
  logic               op_valid;
  logic [2:0]         op_count;
  logic               op_is_union;
  logic [7:0]         op_first;
  logic [7:0]         op_second;

  assign op_push = phase == PASS && entry_valid && entry_ready && entry_has_op;
  assign op_full = op_count == 3'd4;
  assign {op_is_union, op_first, op_second} = op_head;

  pcs_fifo #(.WIDTH(17), .DEPTH(4)) u_op_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (op_push),
    .push_data ({entry_union, entry_label, entry_union_label}),
    .pop       (op_pop),
    .head      (op_head),
    .not_empty (op_valid),
    .count     (op_count)
  );

  // ==========================================================================
  // Union engine
  // ==========================================================================

  union_state_t       union_state;
  logic [7:0]         union_a;
  logic [7:0]         union_b;
  logic [7:0]         find_label;
  logic               find_second;
  logic               find_from_b;
  logic [1:0]         find_hops;
  logic               find_compress;
  logic               compress_a;
  logic               compress_b;
  logic [7:0]         find_other;
  logic [7:0]         known_root;
  logic [2:0]         known_rank;
  logic [7:0]         rank_label;
  logic [2:0]         rank_value;
  logic               memo_valid;
  logic [7:0]         memo_root;
  logic [2:0]         memo_rank;
  logic               hit_first;
  logic               hit_second;
  logic               found_first;
  logic [7:0]         first_root;
  logic [2:0]         first_rank;
  logic               union_idle;

  // The memo holds the last union's labels and root, which stay exact until
  // the next union replaces them.
  assign hit_first  = memo_valid && (op_first == union_a || op_first == union_b || op_first == memo_root);
  assign hit_second = memo_valid && (op_second == union_a || op_second == union_b || op_second == memo_root);
  assign op_pop     = phase == PASS && union_state == UNION_IDLE && op_valid;
  assign union_idle = union_state == UNION_IDLE && !op_valid;

  assign found_first = parent == find_label || (memo_valid && parent == memo_root);
  assign first_root  = parent;
  assign first_rank  = parent == find_label ? rank : memo_rank;

  // A find that ends two or more links from its start label rewrites that
  // label's parent to the root once the union is done. This keeps the table
  // cycles of a sector's unions bounded.
  assign find_compress = find_hops == 2'd2 || (find_hops == 2'd1 && parent != find_label);

  // ==========================================================================
  // Fold, roots
  // ==========================================================================

  root_state_t        root_state;
  logic [7:0]         root_label;
  logic [7:0]         root_current;
  logic [1:0]         root_hops;
  logic               last_root_valid;
  logic [7:0]         last_root;
  logic [7:0]         hold_root;
  logic               hold_compress;
  logic               root_found;
  logic               root_compress;
  logic               root_last;
  logic               pair_valid;
  logic [7:0]         pair_label;
  logic [7:0]         pair_root;
  logic               pair_take;
  logic               pair_free;
  total_state_t       total_state;
  logic               merge_pending;
  logic [2:0]         header_index;
  logic               header_push;
  logic               headers_done;

  // A label below the one being resolved already points at its root.
  assign root_found    = parent == root_current || root_current < root_label
                         || (last_root_valid && parent == last_root);
  assign root_compress = root_hops == 2'd2 || (root_hops == 2'd1 && parent != root_current);
  assign root_last     = root_label == sector_labels;
  assign pair_free     = !pair_valid || pair_take;
  assign headers_done  = header_index == 3'd5;

  // ==========================================================================
  // Fold, records
  // ==========================================================================

  logic [7:0]         record_label;
  logic               record_more;
  logic               record_issue;
  logic               record_inflight;
  logic [7:0]         record_inflight_label;
  logic               record_inflight_last;
  logic               record_is_last;
  logic               beat_push;
  logic [128:0]       beat_data;
  logic [1:0]         beat_count;
  logic               beat_pop;
  logic               beat_space;
  logic [128:0]       beat_head;

  assign record_is_last = record_label == 8'hFF || (record_label == sector_labels && !sector_overflow);
  assign beat_pop       = descriptor_beat_valid && descriptor_beat_ready;
  assign beat_space     = 3'(beat_count) - 3'(beat_pop) + 3'(record_inflight) < 3'd2;
  assign record_issue   = phase == RECORDS && record_more && beat_space;

  // ==========================================================================
  // Table ports
  // ==========================================================================

  always_comb begin
    desc_ce     = 1'b0;
    desc_we     = 1'b0;
    desc_addr   = cache_label;
    desc_wdata  = record_word(cache_record);
    equiv_ce    = 1'b0;
    equiv_we    = 1'b0;
    equiv_addr  = find_label;
    equiv_wdata = {3'd0, op_first};
    entry_ready = 1'b0;
    pair_take   = 1'b0;
    header_push = 1'b0;

    case (phase)
      PASS: begin
        // Descriptor updates
        if (desc_loading) begin
          desc_ce     = cache_valid;
          desc_we     = 1'b1;
          entry_ready = 1'b1;
        end else if (entry_valid && !pass_done) begin
          if (entry_end) begin
            desc_ce     = cache_valid;
            desc_we     = 1'b1;
            entry_ready = 1'b1;
          end else if (!entry_has_op || !op_full) begin
            if (entry_same) begin
              entry_ready = 1'b1;
            end else if (entry_fresh) begin
              desc_ce     = cache_valid;
              desc_we     = 1'b1;
              entry_ready = 1'b1;
            end else begin
              desc_ce   = 1'b1;
              desc_addr = entry_label;
            end
          end
        end

        // Unions
        case (union_state)
          UNION_IDLE: begin
            if (op_valid) begin
              if (!op_is_union) begin
                equiv_ce   = 1'b1;
                equiv_we   = 1'b1;
                equiv_addr = op_first;
              end else if (!(hit_first && hit_second)) begin
                equiv_ce   = 1'b1;
                equiv_addr = hit_first ? op_second : op_first;
              end
            end
          end
          UNION_FIND: begin
            if (find_second) begin
              if (parent == known_root) begin
                equiv_ce = 1'b0;
              end else if (parent == find_label) begin
                equiv_ce = 1'b1;
                equiv_we = 1'b1;
                if (rank < known_rank) begin
                  equiv_addr  = find_label;
                  equiv_wdata = {rank, known_root};
                end else if (rank > known_rank) begin
                  equiv_addr  = known_root;
                  equiv_wdata = {known_rank, find_label};
                end else if (find_label > known_root) begin
                  equiv_addr  = find_label;
                  equiv_wdata = {rank, known_root};
                end else begin
                  equiv_addr  = known_root;
                  equiv_wdata = {rank, find_label};
                end
              end else begin
                equiv_ce   = 1'b1;
                equiv_addr = parent;
              end
            end else if (found_first) begin
              equiv_ce   = find_other != first_root;
              equiv_addr = find_other;
            end else begin
              equiv_ce   = 1'b1;
              equiv_addr = parent;
            end
          end
          UNION_RANK: begin
            equiv_ce    = 1'b1;
            equiv_we    = 1'b1;
            equiv_addr  = rank_label;
            equiv_wdata = {rank_value, rank_label};
          end
          UNION_COMPRESS: begin
            equiv_ce    = 1'b1;
            equiv_we    = 1'b1;
            equiv_addr  = compress_a ? union_a : union_b;
            equiv_wdata = {3'd0, memo_root};
          end
        endcase
      end

      ROOTS: begin
        // Roots
        case (root_state)
          ROOT_READ: begin
            equiv_ce   = 1'b1;
            equiv_addr = root_label;
          end
          ROOT_WAIT: begin
            if (!root_found) begin
              equiv_ce   = 1'b1;
              equiv_addr = parent;
            end else if ((parent != root_label && !pair_free) || root_compress) begin
              equiv_ce    = root_compress && (parent == root_label || pair_free);
              equiv_we    = 1'b1;
              equiv_addr  = root_label;
              equiv_wdata = {3'd0, parent};
            end else if (!root_last) begin
              equiv_ce   = 1'b1;
              equiv_addr = root_label + 8'd1;
            end
          end
          ROOT_HOLD: begin
            if (pair_free && hold_compress) begin
              equiv_ce    = 1'b1;
              equiv_we    = 1'b1;
              equiv_addr  = root_label;
              equiv_wdata = {3'd0, hold_root};
            end
          end
          default: ;
        endcase

        // Cluster totals
        case (total_state)
          TOTAL_IDLE: begin
            if (pair_valid) begin
              if (cache_valid && cache_label == pair_root) begin
                desc_ce   = 1'b1;
                desc_addr = pair_label;
                pair_take = 1'b1;
              end else if (cache_valid) begin
                desc_ce = !merge_pending;
                desc_we = 1'b1;
              end else begin
                desc_ce   = 1'b1;
                desc_addr = pair_root;
              end
            end else if (root_state == ROOT_DONE && cache_valid) begin
              desc_ce = !merge_pending;
              desc_we = 1'b1;
            end
          end
          TOTAL_LOAD: begin
            desc_ce   = 1'b1;
            desc_addr = pair_label;
            pair_take = 1'b1;
          end
          default: ;
        endcase

        header_push = !headers_done && beat_space;
      end

      RECORDS: begin
        desc_ce    = record_issue;
        desc_addr  = record_label;
        equiv_ce   = record_issue && record_label != 8'hFF;
        equiv_addr = record_label;
      end

      default: ;
    endcase
  end

  // ==========================================================================
  // Phase and descriptor cache
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase         <= PASS;
      pass_done     <= 1'b0;
      desc_loading  <= 1'b0;
      cache_valid   <= 1'b0;
      merge_pending <= 1'b0;
      total_state   <= TOTAL_IDLE;
      header_index  <= 3'd0;
      record_more   <= 1'b0;
    end else begin
      case (phase)
        PASS: begin
          if (desc_loading) begin
            cache_valid  <= 1'b1;
            desc_loading <= 1'b0;
          end else if (entry_valid && !pass_done) begin
            if (entry_end) begin
              cache_valid <= 1'b0;
              pass_done   <= 1'b1;
            end else if (entry_ready) begin
              cache_valid <= 1'b1;
            end else if (!entry_has_op || !op_full) begin
              desc_loading <= 1'b1;
            end
          end
          if (pass_done && union_idle) begin
            phase        <= ROOTS;
            pass_done    <= 1'b0;
            total_state  <= TOTAL_IDLE;
            header_index <= 3'd0;
          end
        end

        ROOTS: begin
          merge_pending <= desc_ce && !desc_we && (pair_take && total_state == TOTAL_IDLE || total_state == TOTAL_LOAD);
          case (total_state)
            TOTAL_IDLE: begin
              if (desc_ce && desc_we)
                cache_valid <= 1'b0;
              else if (desc_ce && !pair_take)
                total_state <= TOTAL_LOAD;
              if (!pair_valid && root_state == ROOT_DONE && !merge_pending && !cache_valid)
                total_state <= TOTAL_FLUSHED;
            end
            TOTAL_LOAD: begin
              cache_valid <= 1'b1;
              total_state <= TOTAL_IDLE;
            end
            default: ;
          endcase
          if (header_push)
            header_index <= header_index + 3'd1;
          // Without records, the last plane beat ends the sector.
          if (total_state == TOTAL_FLUSHED && headers_done) begin
            phase       <= sector_labels != 8'd0 || sector_overflow ? RECORDS : PASS;
            record_more <= sector_labels != 8'd0 || sector_overflow;
          end
        end

        RECORDS: begin
          if (record_issue && record_is_last)
            record_more <= 1'b0;
          if (record_inflight && record_inflight_last)
            phase <= PASS;
        end

        default: ;
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (phase == PASS) begin
      if (desc_loading) begin
        cache_record <= merge_record(table_record(desc_rdata), entry_record);
        cache_label  <= entry_label;
      end else if (entry_valid && entry_ready && !entry_end) begin
        cache_record <= entry_same ? merge_record(cache_record, entry_record) : entry_record;
        cache_label  <= entry_label;
      end
    end else if (phase == ROOTS) begin
      if (total_state == TOTAL_LOAD) begin
        cache_record <= table_record(desc_rdata);
        cache_label  <= pair_root;
      end else if (merge_pending) begin
        cache_record <= merge_record(cache_record, table_record(desc_rdata));
      end
    end
  end

  // ==========================================================================
  // Union engine state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      union_state <= UNION_IDLE;
      memo_valid  <= 1'b0;
    end else begin
      case (union_state)
        UNION_IDLE: begin
          if (phase != PASS)
            memo_valid <= 1'b0;
          if (op_pop && op_is_union) begin
            union_a    <= op_first;
            union_b    <= op_second;
            compress_a <= 1'b0;
            compress_b <= 1'b0;
            if (!(hit_first && hit_second)) begin
              union_state <= UNION_FIND;
              find_second <= hit_first || hit_second;
              find_label  <= hit_first ? op_second : op_first;
              find_from_b <= hit_first;
              find_hops   <= 2'd0;
              find_other  <= op_second;
              known_root  <= memo_root;
              known_rank  <= memo_rank;
            end
          end
        end

        UNION_FIND: begin
          if (find_second) begin
            if (parent == known_root || parent == find_label) begin
              if (find_from_b)
                compress_b <= find_compress;
              else
                compress_a <= find_compress;
            end

            if (parent == known_root) begin
              union_state <= compress_a || find_compress ? UNION_COMPRESS : UNION_IDLE;
              memo_valid  <= 1'b1;
              memo_root   <= known_root;
              memo_rank   <= known_rank;
            end else if (parent == find_label) begin
              if (rank == known_rank)
                union_state <= UNION_RANK;
              else
                union_state <= compress_a || find_compress ? UNION_COMPRESS : UNION_IDLE;
              memo_valid  <= 1'b1;
              if (rank < known_rank) begin
                memo_root <= known_root;
                memo_rank <= known_rank;
              end else if (rank > known_rank) begin
                memo_root <= find_label;
                memo_rank <= rank;
              end else begin
                memo_root  <= find_label > known_root ? known_root : find_label;
                memo_rank  <= rank + 3'd1;
                rank_label <= find_label > known_root ? known_root : find_label;
                rank_value <= rank + 3'd1;
              end
            end else begin
              find_label <= parent;
              find_hops  <= find_hops == 2'd0 ? 2'd1 : 2'd2;
            end
          end else if (found_first) begin
            compress_a <= find_compress;
            if (find_other == first_root) begin
              union_state <= find_compress ? UNION_COMPRESS : UNION_IDLE;
              memo_valid  <= 1'b1;
              memo_root   <= first_root;
              memo_rank   <= first_rank;
            end else begin
              find_second <= 1'b1;
              find_label  <= find_other;
              find_from_b <= 1'b1;
              find_hops   <= 2'd0;
              known_root  <= first_root;
              known_rank  <= first_rank;
            end
          end else begin
            find_label <= parent;
            find_hops  <= find_hops == 2'd0 ? 2'd1 : 2'd2;
          end
        end

        UNION_RANK: begin
          union_state <= compress_a || compress_b ? UNION_COMPRESS : UNION_IDLE;
        end

        UNION_COMPRESS: begin
          if (compress_a)
            compress_a <= 1'b0;
          else
            compress_b <= 1'b0;
          if (!(compress_a && compress_b))
            union_state <= UNION_IDLE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Root finder state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      root_state      <= ROOT_DONE;
      pair_valid      <= 1'b0;
      last_root_valid <= 1'b0;
    end else begin
      if (pair_take)
        pair_valid <= 1'b0;

      if (phase == PASS && pass_done && union_idle) begin
        root_state      <= sector_labels == 8'd0 ? ROOT_DONE : ROOT_READ;
        root_label      <= 8'd1;
        last_root_valid <= 1'b0;
      end

      if (phase == ROOTS) begin
        case (root_state)
          ROOT_READ: begin
            root_state   <= ROOT_WAIT;
            root_current <= root_label;
            root_hops    <= 2'd0;
          end

          ROOT_WAIT: begin
            if (!root_found) begin
              root_current <= parent;
              root_hops    <= root_hops == 2'd0 ? 2'd1 : 2'd2;
            end else begin
              last_root_valid <= 1'b1;
              last_root       <= parent;
              if (parent != root_label && !pair_free) begin
                root_state    <= ROOT_HOLD;
                hold_root     <= parent;
                hold_compress <= root_compress;
              end else begin
                if (parent != root_label) begin
                  pair_valid <= 1'b1;
                  pair_label <= root_label;
                  pair_root  <= parent;
                end
                if (root_last)
                  root_state <= ROOT_DONE;
                else if (root_compress)
                  root_state <= ROOT_READ;
                root_label   <= root_label + (root_last ? 8'd0 : 8'd1);
                root_current <= root_label + 8'd1;
                root_hops    <= 2'd0;
              end
            end
          end

          ROOT_HOLD: begin
            if (pair_free) begin
              pair_valid <= 1'b1;
              pair_label <= root_label;
              pair_root  <= hold_root;
              root_state <= root_last ? ROOT_DONE : ROOT_READ;
              root_label <= root_label + (root_last ? 8'd0 : 8'd1);
            end
          end

          default: ;
        endcase
      end
    end
  end

  // ==========================================================================
  // Descriptor beats
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_inflight <= 1'b0;
    end else begin
      record_inflight <= record_issue;
      if (phase == ROOTS)
        record_label <= sector_labels == 8'd0 ? 8'hFF : 8'd1;
      else if (record_issue)
        record_label <= record_label == sector_labels ? 8'hFF : record_label + 8'd1;
      record_inflight_label <= record_label;
      record_inflight_last  <= record_is_last;
    end
  end

  always_comb begin
    beat_push = 1'b0;
    beat_data = {1'b0, desc_rdata[127:30], record_inflight_label == 8'hFF, desc_rdata[28:16],
                 record_inflight_label == 8'hFF ? 8'hFF : parent, record_inflight_label};
    if (header_push) begin
      beat_push = 1'b1;
      if (header_index == 3'd0) begin
        beat_data = {1'b0, sector_header};
      end else begin
        beat_data = {header_index == 3'd4 && sector_labels == 8'd0 && !sector_overflow,
                     64'd0, header_index[1:0] - 2'd1,
                     sector_fit.seed_degenerate[header_index[1:0] - 2'd1],
                     sector_fit.degenerate[header_index[1:0] - 2'd1],
                     sector_fit.points[header_index[1:0] - 2'd1],
                     sector_fit.plane[header_index[1:0] - 2'd1]};
      end
    end else if (record_inflight) begin
      beat_push         = 1'b1;
      beat_data[128]    = record_inflight_last;
    end
  end

  pcs_fifo #(.WIDTH(129), .DEPTH(2)) u_beat_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (beat_push),
    .push_data (beat_data),
    .pop       (beat_pop),
    .head      (beat_head),
    .not_empty (descriptor_beat_valid),
    .count     (beat_count)
  );

  assign {descriptor_beat_last, descriptor_beat_data} = beat_head;

endmodule
