// ============================================================================
// pcs_eco_shift.sv
// Scaled range for the late run break
// ============================================================================

// class_range sits behind an inferred clock gate, so its D input carries only
// the new range and its gate's enable selects it. The scaled range is loaded
// at every edge and rebuilds the next value of class_range from the three.
module pcs_eco_shift (
  input  logic [15:0] range_new,
  input  logic [15:0] range_held_n,
  input  logic [15:0] range_load,
  input  logic [3:0]  scale_n,
  output logic [15:0] scaled_next
);

  logic [15:0] range_next;

  always_comb begin
    for (int bit_index = 0; bit_index < 16; bit_index++)
      range_next[bit_index] = range_load[bit_index] ? range_new[bit_index] : !range_held_n[bit_index];
  end

  assign scaled_next = range_next >> ~scale_n;

endmodule
