// ============================================================================
// pcs_fifo.sv
// Small register FIFO with occupancy count
// ============================================================================

module pcs_fifo #(
  parameter int WIDTH = 8,
  parameter int DEPTH = 2
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         push,
  input  logic [WIDTH-1:0]             push_data,
  input  logic                         pop,
  output logic [WIDTH-1:0]             head,
  output logic                         not_empty,
  output logic [$clog2(DEPTH+1)-1:0]   count
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      slots [DEPTH];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  assign head      = slots[read_index];
  assign not_empty = count != '0;

  // Storage
  always_ff @(posedge clk) begin
    if (push)
      slots[write_index] <= push_data;
  end

  // Pointers and count
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index  <= '0;
      count       <= '0;
    end else begin
      if (push)
        write_index <= (write_index == LAST_INDEX) ? '0 : write_index + 1'b1;
      if (pop)
        read_index <= (read_index == LAST_INDEX) ? '0 : read_index + 1'b1;
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
    end
  end

endmodule
