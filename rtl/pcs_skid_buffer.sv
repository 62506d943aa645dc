// ============================================================================
// pcs_skid_buffer.sv
// Two-entry stream register with registered ready
// ============================================================================

module pcs_skid_buffer #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,

  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  logic [WIDTH-1:0] spare_data;
  logic             spare_valid;
  logic             advance;

  assign in_ready = !spare_valid;
  assign advance  = !out_valid || out_ready;

  // Data
  always_ff @(posedge clk) begin
    if (advance)
      out_data <= spare_valid ? spare_data : in_data;
    if (!advance && in_valid && !spare_valid)
      spare_data <= in_data;
  end

  // Flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid   <= 1'b0;
      spare_valid <= 1'b0;
    end else if (advance) begin
      out_valid   <= spare_valid || in_valid;
      spare_valid <= 1'b0;
    end else if (in_valid && !spare_valid) begin
      spare_valid <= 1'b1;
    end
  end

endmodule
