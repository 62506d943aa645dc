// ============================================================================
// pcs_tb_pkg.sv
// Register map and helpers of the top-level testbench
// ============================================================================

`timescale 1ns/1ps

package pcs_tb_pkg;

  // --------------------------------------------------------------------------
  // Register addresses
  // --------------------------------------------------------------------------

  localparam logic [11:0] ID              = 12'h000;
  localparam logic [11:0] CTRL            = 12'h004;
  localparam logic [11:0] IRQ_STATUS      = 12'h008;
  localparam logic [11:0] IRQ_ENABLE      = 12'h00C;
  localparam logic [11:0] STATUS          = 12'h010;
  localparam logic [11:0] SECTOR_COUNT    = 12'h014;
  localparam logic [11:0] OVERFLOW_COUNT  = 12'h018;
  localparam logic [11:0] MALFORMED_COUNT = 12'h01C;
  localparam logic [11:0] STALL_COUNT     = 12'h020;
  localparam logic [11:0] SOLVE_GAP_MAX   = 12'h024;
  localparam logic [11:0] MOUNT_HEIGHT0   = 12'h040;
  localparam logic [11:0] INTENSITY_MIN   = 12'h060;
  localparam logic [11:0] BAND_EDGE0      = 12'h064;
  localparam logic [11:0] BAND_EDGE1      = 12'h068;
  localparam logic [11:0] SEED_HEIGHT0    = 12'h070;
  localparam logic [11:0] RESID_THRESH    = 12'h080;
  localparam logic [11:0] GROUND_THRESH   = 12'h084;
  localparam logic [11:0] RUN_BREAK       = 12'h088;
  localparam logic [11:0] MERGE_THRESH    = 12'h08C;
  localparam logic [11:0] RUN_SCALE       = 12'h090;
  localparam logic [11:0] DEFAULT_AB0     = 12'h0A0;
  localparam logic [11:0] DEFAULT_C0      = 12'h0A4;
  localparam logic [11:0] TABLE_CMD       = 12'h100;
  localparam logic [11:0] TABLE_DATA0     = 12'h104;

  localparam logic [31:0] ID_VALUE        = 32'h5043_5301;
  localparam logic [31:0] CTRL_ENABLE     = 32'h1;
  localparam logic [31:0] CTRL_COMMIT     = 32'h2;
  localparam logic [31:0] STATUS_RESET    = 32'h1;
  localparam logic [31:0] STATUS_IDLE     = 32'h2;
  localparam logic [31:0] TABLE_WRITE     = 32'h200;

  localparam int SOLVE_GAP_LIMIT = 160;

  typedef enum {READY_ALWAYS, READY_RANDOM, READY_HOLD} ready_mode_t;

  // --------------------------------------------------------------------------
  // Register table
  // --------------------------------------------------------------------------

  typedef enum logic [1:0] {RW, RO, W1C, CNT} access_t;

  typedef struct packed {
    logic [11:0] address;
    access_t     access;
    logic [31:0] reset;
    logic [31:0] mask;
  } register_t;

  // Every mapped register with its reset value and writable bits. CNT marks
  // the values that the core returns, whose hclk copy may already be refreshed
  // when a reset value is read.
  localparam int REGISTER_COUNT = 38;
  localparam register_t REGISTERS [REGISTER_COUNT] = '{
    '{ID,              RO,  ID_VALUE,         32'h0000_0000},
    '{CTRL,            RW,  32'h0000_0000,    32'h0000_0001},
    '{IRQ_STATUS,      W1C, 32'h0000_0000,    32'h0000_000F},
    '{IRQ_ENABLE,      RW,  32'h0000_0000,    32'h0000_000F},
    '{STATUS,          CNT, STATUS_RESET,     32'h0000_0000},
    '{SECTOR_COUNT,    CNT, 32'h0000_0000,    32'h0000_0000},
    '{OVERFLOW_COUNT,  CNT, 32'h0000_0000,    32'h0000_0000},
    '{MALFORMED_COUNT, CNT, 32'h0000_0000,    32'h0000_0000},
    '{STALL_COUNT,     CNT, 32'h0000_0000,    32'h0000_0000},
    '{SOLVE_GAP_MAX,   CNT, 32'h0000_0000,    32'h0000_0000},
    '{12'h040,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h044,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h048,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h04C,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h050,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h054,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h058,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h05C,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{INTENSITY_MIN,   RW,  32'h0000_0000,    32'h0000_00FF},
    '{BAND_EDGE0,      RW,  32'h07D0_03E8,    32'hFFFF_FFFF},
    '{BAND_EDGE1,      RW,  32'h0000_0FA0,    32'h0000_FFFF},
    '{12'h070,         RW,  32'h0000_001E,    32'h0000_FFFF},
    '{12'h074,         RW,  32'h0000_001E,    32'h0000_FFFF},
    '{12'h078,         RW,  32'h0000_001E,    32'h0000_FFFF},
    '{12'h07C,         RW,  32'h0000_001E,    32'h0000_FFFF},
    '{RESID_THRESH,    RW,  32'h0000_0014,    32'h0000_FFFF},
    '{GROUND_THRESH,   RW,  32'h0000_0014,    32'h0000_FFFF},
    '{RUN_BREAK,       RW,  32'h0000_0032,    32'h0000_FFFF},
    '{MERGE_THRESH,    RW,  32'h0000_0032,    32'h0000_FFFF},
    '{RUN_SCALE,       RO,  32'h0000_0000,    32'h0000_0000},
    '{12'h0A0,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
    '{12'h0A4,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h0A8,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
    '{12'h0AC,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h0B0,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
    '{12'h0B4,         RW,  32'h0000_0000,    32'h0000_FFFF},
    '{12'h0B8,         RW,  32'h0000_0000,    32'hFFFF_FFFF},
    '{12'h0BC,         RW,  32'h0000_0000,    32'h0000_FFFF}
  };

  // TABLE_CMD and TABLE_DATA0..3 are kept apart, because a TABLE_CMD write
  // issues a command.
  localparam logic [11:0] UNMAPPED [12] = '{
    12'h028, 12'h02C, 12'h03C, 12'h06C, 12'h094, 12'h09C,
    12'h0C0, 12'h0FC, 12'h114, 12'h200, 12'h800, 12'hFFC
  };

  // --------------------------------------------------------------------------
  // Failure
  // --------------------------------------------------------------------------

  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL %s", reason);
    $fatal(1, "%s", reason);
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  // xorshift32, so that Verilator and the four-state simulator draw the same
  // sequence from one seed
  class random_source;
    logic [31:0] state;

    function new(input int unsigned seed);
      state = seed * 32'h9E37_79B9 + 32'h2545_F491;
      if (state == 0)
        state = 32'h1;
    endfunction

    function logic [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function int unsigned below(input int unsigned limit);
      return next() % limit;
    endfunction

    function bit percent(input int unsigned chance);
      return below(100) < chance;
    endfunction
  endclass

endpackage
