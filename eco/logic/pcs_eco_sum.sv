// ============================================================================
// pcs_eco_sum.sv
// Run break threshold in the window stage
// ============================================================================

// The base netlist takes T0 from the inverting outputs of the run_break
// registers, so the threshold leaves in the same polarity. Its 17th bit goes
// to state_open, also inverted, as the D input of a state register expects
// the inverted output of its class register.
module pcs_eco_sum (
  input  logic [15:0] break_n,
  input  logic [15:0] scaled_n,
  output logic [15:0] threshold_n,
  output logic        carry_n
);

  logic [16:0] threshold;

  assign threshold   = 17'(~break_n) + 17'(~scaled_n);
  assign threshold_n = ~threshold[15:0];
  assign carry_n     = ~threshold[16];

endmodule
