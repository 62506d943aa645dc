// ============================================================================
// pcs_eco_sum.sv
// Run break threshold in the window stage
// ============================================================================

// The base netlist takes T0 from the inverting outputs of the run_break
// registers, and its window reads each bit in the polarity that its carry
// chain wants, so TRUE_BITS names the bits that leave true. The 17th bit
// goes to state_open inverted, as the D input of a state register expects
// the inverted output of its class register.
module pcs_eco_sum #(
  parameter logic [15:0] TRUE_BITS = 16'h0000
) (
  input  logic [15:0] break_n,
  input  logic [15:0] scaled_n,
  output logic [15:0] threshold,
  output logic        carry_n
);

  logic [16:0] sum;

  assign sum       = 17'(~break_n) + 17'(~scaled_n);
  assign threshold = sum[15:0] ^ ~TRUE_BITS;
  assign carry_n   = ~sum[16];

endmodule
