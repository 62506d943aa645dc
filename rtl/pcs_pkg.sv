// ============================================================================
// pcs_pkg.sv
// Shared types of the segmentation engine
// ============================================================================

package pcs_pkg;

  // Plane z = c + ((a * x + b * y) >>> 14)
  typedef struct packed {
    logic signed [15:0] c;
    logic signed [15:0] b;
    logic signed [15:0] a;
  } plane_t;

  // Exact normal-equation sums of one band
  typedef struct packed {
    logic signed [42:0] syz;
    logic signed [42:0] sxz;
    logic signed [42:0] syy;
    logic signed [42:0] sxy;
    logic signed [42:0] sxx;
    logic signed [27:0] sz;
    logic signed [27:0] sy;
    logic signed [27:0] sx;
    logic        [11:0] n;
  } sums_t;

  // Configuration, as committed from hclk and copied per bank
  typedef struct packed {
    plane_t [3:0]       default_plane;
    logic [15:0]        merge_thresh;
    logic [15:0]        run_break;
    logic [15:0]        ground_thresh;
    logic [15:0]        resid_thresh;
    logic [3:0][15:0]   seed_height;
    logic [2:0][15:0]   band_edge;
    logic [7:0]         intensity_min;
    logic [7:0][15:0]   mount_height;
    logic               enable;
  } pcs_cfg_t;

  // Configuration reset values, as the register table
  localparam pcs_cfg_t CFG_RESET = '{
    default_plane : '0,
    merge_thresh  : 16'd50,
    run_break     : 16'd50,
    ground_thresh : 16'd20,
    resid_thresh  : 16'd20,
    seed_height   : {4{16'd30}},
    band_edge     : {16'd4000, 16'd2000, 16'd1000},
    intensity_min : '0,
    mount_height  : '0,
    enable        : 1'b0
  };

  // Core counters returned to hclk
  typedef struct packed {
    logic               idle;
    logic [31:0]        solve_gap_max;
    logic [31:0]        stall_count;
    logic [31:0]        malformed_count;
    logic [31:0]        overflow_count;
    logic [31:0]        sector_count;
  } pcs_status_t;

  // Event bits, in IRQ_STATUS order
  localparam int EV_SECTOR_DONE = 0;
  localparam int EV_OVERFLOW    = 1;
  localparam int EV_MALFORMED   = 2;
  localparam int EV_DEGENERATE  = 3;

  // Sector summary carried from ingest to the descriptor header
  typedef struct packed {
    logic [15:0]        dropped;
    logic [15:0]        filled;
    logic [8:0]         sector;
    logic [2:0]         sensor;
  } sector_info_t;

  // Fit result of one bank
  typedef struct packed {
    logic [3:0]         seed_degenerate;
    logic [3:0]         degenerate;
    logic [3:0][11:0]   points;
    plane_t [3:0]       plane;
  } fit_result_t;

endpackage
