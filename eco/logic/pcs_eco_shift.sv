// ============================================================================
// pcs_eco_shift.sv
// Scaled range for the late run break
// ============================================================================

// Works on the next value of class_range, which is the D input of its
// register in the base netlist, and on the inverted outputs of run_scale.
module pcs_eco_shift (
  input  logic [15:0] range_next,
  input  logic [3:0]  scale_n,
  output logic [15:0] scaled_next
);

  assign scaled_next = range_next >> ~scale_n;

endmodule
