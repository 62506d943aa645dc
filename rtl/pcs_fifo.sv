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
  localparam int INDEX_SPAN = 2 ** INDEX_BITS;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(DEPTH - 1);

  logic [WIDTH-1:0]      slots [DEPTH];
  logic [WIDTH-1:0]      read_view [INDEX_SPAN];
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;

  // Indices past the last slot never occur, but they read the last slot, so
  // the read multiplexer has no undefined input at any depth.
  for (genvar index = 0; index < INDEX_SPAN; index++) begin : g_read_view
    assign read_view[index] = slots[index < DEPTH ? index : DEPTH - 1];
  end

  assign head      = read_view[read_index];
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
