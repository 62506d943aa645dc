// ============================================================================
// pcs_sector_seq.sv
// Bank states, fit passes, solver control and counters
// ============================================================================

module pcs_sector_seq
  import pcs_pkg::*;
#(
  parameter int NUM_LANES = 2
) (
  input  logic                              clk,
  input  logic                              rst_n,
  input  pcs_cfg_t                          cfg_shadow,

  // ingest
  input  logic                              open_req,
  output logic                              open_grant,
  output pcs_cfg_t                          fill_cfg,
  output logic                              fill_bank,
  input  logic                              close_valid,
  input  sector_info_t                      close_info,
  input  sums_t [3:0]                       seed_sums,
  output logic                              seed_taken,
  input  logic                              ingest_open,
  input  logic                              stall,
  input  logic [1:0]                        malformed_inc,

  // buffer fit read
  output logic                              fit_start,
  output logic                              fit_bank,
  input  logic                              fit_last,
  input  logic                              fit_busy,
  input  logic [NUM_LANES-1:0]              lane_valid,

  // fit lanes
  output logic [NUM_LANES-1:0]              lane_clk_en,
  output logic                              lane_clear,
  output pcs_cfg_t                          fit_cfg,
  output plane_t [3:0]                      fit_plane,
  input  logic [NUM_LANES-1:0]              lane_busy,
  input  sums_t [NUM_LANES-1:0][3:0]        lane_sums,

  // solver
  output logic                              solver_clk_en,
  output logic                              solver_start,
  output sums_t [3:0]                       solver_sums,
  output plane_t [3:0]                      solver_default,
  input  logic                              solver_busy,
  input  logic                              solver_done,
  input  plane_t [3:0]                      solver_plane,
  input  logic [3:0]                        solver_degenerate,

  // label side
  output logic                              lbl_start,
  output logic                              lbl_bank,
  output pcs_cfg_t                          lbl_cfg,
  output fit_result_t                       lbl_fit,
  output sector_info_t                      lbl_info,
  input  logic                              lbl_release,
  input  logic                              lbl_done,
  input  logic                              ev_overflow,
  input  logic                              ev_sector_done,
  input  logic                              out_empty,

  // status
  output pcs_status_t                       status,
  output logic [3:0]                        core_event
);

endmodule
