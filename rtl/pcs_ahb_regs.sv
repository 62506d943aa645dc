// ============================================================================
// pcs_ahb_regs.sv
// AHB-Lite slave and control registers
// ============================================================================

module pcs_ahb_regs
  import pcs_pkg::*;
(
  input  logic          hclk,
  input  logic          hresetn,

  // AHB-Lite slave
  input  logic          ahb_hsel,
  input  logic [11:0]   ahb_haddr,
  input  logic [1:0]    ahb_htrans,
  input  logic          ahb_hwrite,
  input  logic [2:0]    ahb_hsize,
  input  logic [31:0]   ahb_hwdata,
  input  logic          ahb_hready,
  output logic [31:0]   ahb_hrdata,
  output logic          ahb_hreadyout,
  output logic          ahb_hresp,
  output logic          irq,

  // Crossing, hclk side
  output pcs_cfg_t      host_cfg,
  output logic          commit_issue,
  input  logic          commit_free,
  input  logic          commit_done,
  output logic          table_issue,
  output logic          table_write,
  output logic          table_sel,
  output logic [7:0]    table_word,
  output logic [127:0]  table_wdata,
  input  logic          table_free,
  input  logic          table_done,
  input  logic [127:0]  table_rdata,
  output logic          command_cancel,
  input  logic          core_in_reset,
  input  logic          status_valid,
  input  pcs_status_t   status_value,
  input  logic [3:0]    status_events
);

  // ==========================================================================
  // Register map, word addresses
  // ==========================================================================

  localparam logic [9:0] ADDR_ID              = 10'h000;
  localparam logic [9:0] ADDR_CTRL            = 10'h001;
  localparam logic [9:0] ADDR_IRQ_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_IRQ_ENABLE      = 10'h003;
  localparam logic [9:0] ADDR_STATUS          = 10'h004;
  localparam logic [9:0] ADDR_SECTOR_COUNT    = 10'h005;
  localparam logic [9:0] ADDR_OVERFLOW_COUNT  = 10'h006;
  localparam logic [9:0] ADDR_MALFORMED_COUNT = 10'h007;
  localparam logic [9:0] ADDR_STALL_COUNT     = 10'h008;
  localparam logic [9:0] ADDR_SOLVE_GAP_MAX   = 10'h009;
  localparam logic [9:0] ADDR_MOUNT_HEIGHT    = 10'h010;
  localparam logic [9:0] ADDR_INTENSITY_MIN   = 10'h018;
  localparam logic [9:0] ADDR_BAND_EDGE0      = 10'h019;
  localparam logic [9:0] ADDR_BAND_EDGE1      = 10'h01A;
  localparam logic [9:0] ADDR_SEED_HEIGHT     = 10'h01C;
  localparam logic [9:0] ADDR_RESID_THRESH    = 10'h020;
  localparam logic [9:0] ADDR_GROUND_THRESH   = 10'h021;
  localparam logic [9:0] ADDR_RUN_BREAK       = 10'h022;
  localparam logic [9:0] ADDR_MERGE_THRESH    = 10'h023;
  localparam logic [9:0] ADDR_DEFAULT_PLANE   = 10'h028;
  localparam logic [9:0] ADDR_TABLE_CMD       = 10'h040;
  localparam logic [9:0] ADDR_TABLE_DATA      = 10'h041;

  localparam logic [31:0] BLOCK_ID = 32'h5043_5301;

  // ==========================================================================
  // Transfer control
  // ==========================================================================

  typedef enum logic [2:0] {
    BUS_IDLE,
    BUS_WAIT_DATA,
    BUS_ISSUE,
    BUS_WAIT_DONE,
    BUS_ERROR_FIRST,
    BUS_ERROR_LAST
  } bus_state_t;

  bus_state_t bus_state;
  bus_state_t bus_state_next;
  logic [9:0] addr_q;
  logic       write_pending;
  logic       write_pending_next;
  logic       ready_q;
  logic       resp_q;

  logic       accept;
  logic       is_command_addr;
  logic       is_table_command;
  logic       command_requested;
  logic       channel_free;
  logic       channel_done;

  // HTRANS[0] and HADDR[1:0] carry nothing for a single 32-bit slave
  /* verilator lint_off UNUSEDSIGNAL */
  logic [2:0] unused_bus_bits;
  assign unused_bus_bits = {ahb_htrans[0], ahb_haddr[1:0]};
  /* verilator lint_on UNUSEDSIGNAL */

  assign accept = (bus_state == BUS_IDLE || bus_state == BUS_ERROR_LAST)
                  && ahb_hsel && ahb_hready && ahb_htrans[1];

  assign is_command_addr   = ahb_haddr[11:2] == ADDR_CTRL || ahb_haddr[11:2] == ADDR_TABLE_CMD;
  assign is_table_command  = addr_q == ADDR_TABLE_CMD;
  assign command_requested = is_table_command || ahb_hwdata[1];
  assign channel_free      = is_table_command ? table_free : commit_free;
  assign channel_done      = is_table_command ? table_done : commit_done;

  // CTRL and TABLE_CMD writes always take one wait state, because COMMIT is
  // only known from the write data and the port budgets leave no time for a
  // path from HWDATA to HREADYOUT.
  always_comb begin
    bus_state_next     = bus_state;
    write_pending_next = 1'b0;

    case (bus_state)
      BUS_IDLE,
      BUS_ERROR_LAST: begin
        bus_state_next = BUS_IDLE;
        if (accept) begin
          if (ahb_hsize != 3'b010) begin
            bus_state_next = BUS_ERROR_FIRST;
          end else begin
            write_pending_next = ahb_hwrite;
            if (ahb_hwrite && is_command_addr)
              bus_state_next = BUS_WAIT_DATA;
          end
        end
      end

      BUS_WAIT_DATA: begin
        bus_state_next = command_requested ? BUS_ISSUE : BUS_IDLE;
      end

      BUS_ISSUE: begin
        if (core_in_reset)
          bus_state_next = BUS_ERROR_FIRST;
        else if (channel_free)
          bus_state_next = BUS_WAIT_DONE;
      end

      BUS_WAIT_DONE: begin
        if (channel_done)
          bus_state_next = BUS_IDLE;
        else if (core_in_reset)
          bus_state_next = BUS_ERROR_FIRST;
      end

      BUS_ERROR_FIRST: begin
        bus_state_next = BUS_ERROR_LAST;
      end

      default: begin
        bus_state_next = BUS_IDLE;
      end
    endcase
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      bus_state     <= BUS_IDLE;
      addr_q        <= '0;
      write_pending <= 1'b0;
      ready_q       <= 1'b1;
      resp_q        <= 1'b0;
    end else begin
      bus_state     <= bus_state_next;
      write_pending <= write_pending_next;
      ready_q       <= bus_state_next == BUS_IDLE || bus_state_next == BUS_ERROR_LAST;
      resp_q        <= bus_state_next == BUS_ERROR_FIRST || bus_state_next == BUS_ERROR_LAST;
      if (accept)
        addr_q <= ahb_haddr[11:2];
    end
  end

  assign ahb_hreadyout = ready_q;
  assign ahb_hresp     = resp_q;

  // ==========================================================================
  // Commands to the core
  // ==========================================================================

  logic issue;

  assign issue          = bus_state == BUS_ISSUE && !core_in_reset && channel_free;
  assign commit_issue   = issue && !is_table_command;
  assign table_issue    = issue && is_table_command;
  assign command_cancel = bus_state == BUS_WAIT_DONE && !channel_done && core_in_reset;

  // ==========================================================================
  // Registers
  // ==========================================================================

  pcs_cfg_t          config_q;
  logic [3:0]        irq_status_q;
  logic [3:0]        irq_enable_q;
  logic [3:0]        irq_status_next;
  logic [3:0]        irq_enable_next;
  logic [3:0]        irq_clear;
  logic              irq_q;
  pcs_status_t       status_q;
  logic [9:0]        table_cmd_q;
  logic [3:0][31:0]  table_data_q;

  logic [2:0]        mount_index;
  logic [1:0]        seed_index;
  logic [1:0]        plane_index;
  logic [1:0]        data_index;

  assign mount_index = addr_q[2:0];
  assign seed_index  = addr_q[1:0];
  assign plane_index = addr_q[2:1];
  assign data_index  = 2'(addr_q - ADDR_TABLE_DATA);

  // Interrupt flags, set by returned events and cleared by writing 1
  always_comb begin
    irq_clear       = '0;
    irq_enable_next = irq_enable_q;
    if (write_pending && addr_q == ADDR_IRQ_STATUS)
      irq_clear = ahb_hwdata[3:0];
    if (write_pending && addr_q == ADDR_IRQ_ENABLE)
      irq_enable_next = ahb_hwdata[3:0];
    irq_status_next = irq_status_q & ~irq_clear;
    if (status_valid)
      irq_status_next = irq_status_next | status_events;
  end

  always_ff @(posedge hclk) begin
    if (!hresetn) begin
      config_q     <= CFG_RESET;
      irq_status_q <= '0;
      irq_enable_q <= '0;
      irq_q        <= 1'b0;
      status_q     <= '0;
      table_cmd_q  <= '0;
      table_data_q <= '0;
    end else begin
      irq_status_q <= irq_status_next;
      irq_enable_q <= irq_enable_next;
      irq_q        <= |(irq_status_next & irq_enable_next);

      if (status_valid)
        status_q <= status_value;

      if (bus_state == BUS_WAIT_DONE && table_done && !table_cmd_q[9])
        table_data_q <= table_rdata;

      if (write_pending) begin
        case (addr_q) inside
          ADDR_CTRL:
            config_q.enable <= ahb_hwdata[0];
          [ADDR_MOUNT_HEIGHT : ADDR_MOUNT_HEIGHT + 10'd7]:
            config_q.mount_height[mount_index] <= ahb_hwdata[15:0];
          ADDR_INTENSITY_MIN:
            config_q.intensity_min <= ahb_hwdata[7:0];
          ADDR_BAND_EDGE0: begin
            config_q.band_edge[0] <= ahb_hwdata[15:0];
            config_q.band_edge[1] <= ahb_hwdata[31:16];
          end
          ADDR_BAND_EDGE1:
            config_q.band_edge[2] <= ahb_hwdata[15:0];
          [ADDR_SEED_HEIGHT : ADDR_SEED_HEIGHT + 10'd3]:
            config_q.seed_height[seed_index] <= ahb_hwdata[15:0];
          ADDR_RESID_THRESH:
            config_q.resid_thresh <= ahb_hwdata[15:0];
          ADDR_GROUND_THRESH:
            config_q.ground_thresh <= ahb_hwdata[15:0];
          ADDR_RUN_BREAK:
            config_q.run_break <= ahb_hwdata[15:0];
          ADDR_MERGE_THRESH:
            config_q.merge_thresh <= ahb_hwdata[15:0];
          [ADDR_DEFAULT_PLANE : ADDR_DEFAULT_PLANE + 10'd7]:
            if (addr_q[0]) begin
              config_q.default_plane[plane_index].c <= ahb_hwdata[15:0];
            end else begin
              config_q.default_plane[plane_index].a <= ahb_hwdata[15:0];
              config_q.default_plane[plane_index].b <= ahb_hwdata[31:16];
            end
          ADDR_TABLE_CMD:
            table_cmd_q <= ahb_hwdata[9:0];
          [ADDR_TABLE_DATA : ADDR_TABLE_DATA + 10'd3]:
            table_data_q[data_index] <= ahb_hwdata;
          default: ;
        endcase
      end
    end
  end

  assign irq = irq_q;

  assign host_cfg    = config_q;
  assign table_word  = table_cmd_q[7:0];
  assign table_sel   = table_cmd_q[8];
  assign table_write = table_cmd_q[9];
  assign table_wdata = table_data_q;

  // ==========================================================================
  // Read data
  // ==========================================================================

  always_comb begin
    ahb_hrdata = '0;
    case (addr_q) inside
      ADDR_ID:
        ahb_hrdata = BLOCK_ID;
      ADDR_CTRL:
        ahb_hrdata[0] = config_q.enable;
      ADDR_IRQ_STATUS:
        ahb_hrdata[3:0] = irq_status_q;
      ADDR_IRQ_ENABLE:
        ahb_hrdata[3:0] = irq_enable_q;
      ADDR_STATUS:
        ahb_hrdata[1:0] = {status_q.idle, core_in_reset};
      ADDR_SECTOR_COUNT:
        ahb_hrdata = status_q.sector_count;
      ADDR_OVERFLOW_COUNT:
        ahb_hrdata = status_q.overflow_count;
      ADDR_MALFORMED_COUNT:
        ahb_hrdata = status_q.malformed_count;
      ADDR_STALL_COUNT:
        ahb_hrdata = status_q.stall_count;
      ADDR_SOLVE_GAP_MAX:
        ahb_hrdata = status_q.solve_gap_max;
      [ADDR_MOUNT_HEIGHT : ADDR_MOUNT_HEIGHT + 10'd7]:
        ahb_hrdata[15:0] = config_q.mount_height[mount_index];
      ADDR_INTENSITY_MIN:
        ahb_hrdata[7:0] = config_q.intensity_min;
      ADDR_BAND_EDGE0:
        ahb_hrdata = {config_q.band_edge[1], config_q.band_edge[0]};
      ADDR_BAND_EDGE1:
        ahb_hrdata[15:0] = config_q.band_edge[2];
      [ADDR_SEED_HEIGHT : ADDR_SEED_HEIGHT + 10'd3]:
        ahb_hrdata[15:0] = config_q.seed_height[seed_index];
      ADDR_RESID_THRESH:
        ahb_hrdata[15:0] = config_q.resid_thresh;
      ADDR_GROUND_THRESH:
        ahb_hrdata[15:0] = config_q.ground_thresh;
      ADDR_RUN_BREAK:
        ahb_hrdata[15:0] = config_q.run_break;
      ADDR_MERGE_THRESH:
        ahb_hrdata[15:0] = config_q.merge_thresh;
      [ADDR_DEFAULT_PLANE : ADDR_DEFAULT_PLANE + 10'd7]:
        if (addr_q[0])
          ahb_hrdata[15:0] = config_q.default_plane[plane_index].c;
        else
          ahb_hrdata = {config_q.default_plane[plane_index].b, config_q.default_plane[plane_index].a};
      ADDR_TABLE_CMD:
        ahb_hrdata[9:0] = table_cmd_q;
      [ADDR_TABLE_DATA : ADDR_TABLE_DATA + 10'd3]:
        ahb_hrdata = table_data_q[data_index];
      default: ;
    endcase
  end

endmodule
