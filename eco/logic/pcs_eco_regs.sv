// ============================================================================
// pcs_eco_regs.sv
// RUN_SCALE write and read on hclk
// ============================================================================

// The base reads zero at RUN_SCALE, so its read data is only widened there.
// Register outputs come inverted, as the base's scan flops give them.
module pcs_eco_regs (
  input  logic [9:0] addr_n,
  input  logic       write_pending_n,
  input  logic       hresetn,
  input  logic [3:0] hwdata,
  input  logic [3:0] scale_n,
  input  logic [3:0] hrdata_base,
  output logic [3:0] scale_next,
  output logic [3:0] hrdata
);

  localparam logic [9:0] ADDR_RUN_SCALE = 10'h024;

  logic selected;

  assign selected = ~addr_n == ADDR_RUN_SCALE;

  always_comb begin
    if (!hresetn)
      scale_next = 4'hF;
    else if (!write_pending_n && selected)
      scale_next = hwdata;
    else
      scale_next = ~scale_n;
  end

  assign hrdata = hrdata_base | ({4{selected}} & ~scale_n);

endmodule
