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

  // Plain flops carry both edges of the reset, so the core enters and leaves
  // reset on a clock edge
  always_ff @(posedge clk) begin
    meta <= rst_in_n;
    sync <= meta;
  end

  // Scan controls the reset directly in test mode
  assign rst_out_n = test_mode ? rst_in_n : sync;

endmodule
