// ============================================================================
// pcs_solver_div.sv
// Restoring divider with a 16-bit quotient and overflow flag
// ============================================================================

module pcs_solver_div #(
  parameter int NUMERATOR_WIDTH = 63,
  parameter int DIVISOR_WIDTH   = 49
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        cancel,
  input  logic                        start,
  input  logic [NUMERATOR_WIDTH-1:0]  numerator,   // magnitude
  input  logic                        negative,
  input  logic [DIVISOR_WIDTH-1:0]    divisor,
  output logic                        done,
  output logic signed [15:0]          quotient,
  output logic                        overflow
);

  localparam int HIGH_WIDTH      = NUMERATOR_WIDTH - 16;
  localparam int REMAINDER_WIDTH = (HIGH_WIDTH > DIVISOR_WIDTH) ? HIGH_WIDTH : DIVISOR_WIDTH;

  logic                        active;
  logic [3:0]                  step;
  logic [REMAINDER_WIDTH-1:0]  remainder;
  logic [15:0]                 digits;
  logic [DIVISOR_WIDTH-1:0]    divisor_q;
  logic                        negative_q;
  logic                        too_large;

  // --------------------------------------------------------------------------
  // Trial subtraction
  // --------------------------------------------------------------------------

  logic [REMAINDER_WIDTH:0]    shifted;
  logic [REMAINDER_WIDTH+1:0]  difference;
  logic                        fits;

  assign shifted    = {remainder, digits[15]};
  assign difference = {1'b0, shifted} - (REMAINDER_WIDTH + 2)'(divisor_q);
  assign fits       = !difference[REMAINDER_WIDTH+1];

  // --------------------------------------------------------------------------
  // Step control
  // --------------------------------------------------------------------------

  always_ff @(posedge clk)
    if (!rst_n || cancel) begin
      active <= 1'b0;
      step   <= '0;
      done   <= 1'b0;
    end else begin
      done <= active && (step == 4'd15);
      if (start) begin
        active <= 1'b1;
        step   <= '0;
      end else if (active) begin
        step <= step + 4'd1;
        if (step == 4'd15)
          active <= 1'b0;
      end
    end

  // --------------------------------------------------------------------------
  // Remainder and quotient digits
  // --------------------------------------------------------------------------

  // The numerator's high part is checked against the divisor at load, so a
  // quotient of 2^16 or more is flagged without a seventeenth step.
  always_ff @(posedge clk)
    if (start) begin
      remainder  <= REMAINDER_WIDTH'(numerator[NUMERATOR_WIDTH-1:16]);
      digits     <= numerator[15:0];
      divisor_q  <= divisor;
      negative_q <= negative;
      too_large  <= (REMAINDER_WIDTH'(numerator[NUMERATOR_WIDTH-1:16]) >= REMAINDER_WIDTH'(divisor));
    end else if (active) begin
      remainder <= fits ? difference[REMAINDER_WIDTH-1:0] : shifted[REMAINDER_WIDTH-1:0];
      digits    <= {digits[14:0], fits};
    end

  // --------------------------------------------------------------------------
  // Signed result
  // --------------------------------------------------------------------------

  // A negative quotient may reach -32768, a positive one only 32767
  assign overflow = too_large || (digits[15] && !(negative_q && (digits[14:0] == '0)));
  assign quotient = negative_q ? -signed'(digits) : signed'(digits);

endmodule
