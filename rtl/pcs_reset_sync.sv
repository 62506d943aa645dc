// ============================================================================
// pcs_reset_sync.sv
// Core reset synchronizer with scan bypass
// ============================================================================

module pcs_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic meta;
  logic sync;
  logic test_mode_n;

  // Plain flops carry both edges of the reset, so the core enters and leaves
  // reset on a clock edge
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Scan controls the reset directly in test mode. The bypass is built
  // from kit cells because synthesis maps a plain mux with a redundant
  // consensus term, and through that term the functional mode's case
  // analysis on test_mode no longer separates rst_in_n from the core.
  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (sync),
    .Y  (rst_out_n)
  );

endmodule
