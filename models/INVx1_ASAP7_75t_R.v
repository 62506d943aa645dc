// ============================================================================
// INVx1_ASAP7_75t_R.v
// Behavioural model of the kit's inverter
// ============================================================================

module INVx1_ASAP7_75t_R (
  output wire Y,
  input  wire A
);

  assign Y = ~A;

endmodule
