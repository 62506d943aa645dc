// ============================================================================
// pcs_reset_xcheck_tb.sv
// Control outputs known after reset from unknown state
// ============================================================================

`timescale 1ns/1ps

module pcs_reset_xcheck_tb;

  localparam real CORE_PERIOD_NS = 1.176;
  localparam real HCLK_PERIOD_NS = 2.5;
  localparam real HCLK_PHASE_NS  = 0.731;
  localparam real MIN_RESET_NS   = 40.0;
  localparam int  CHECK_HCLK     = 200;
  localparam int  OUTPUTS        = 6;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic core_clk = 1'b0;
  logic hclk     = 1'b0;

  always #(CORE_PERIOD_NS / 2) core_clk = !core_clk;

  initial begin
    #(HCLK_PHASE_NS);
    forever begin
      hclk = !hclk;
      #(HCLK_PERIOD_NS / 2);
    end
  end

  // ==========================================================================
  // Design
  // ==========================================================================

  // Every input but the resets is held at its idle value from time 0
  logic          core_rst_n = 1'b0;
  logic          hresetn    = 1'b0;

  wire           pts_tready;
  wire  [63:0]   lbl_tdata;
  wire           lbl_tvalid;
  wire           lbl_tlast;
  wire  [127:0]  dsc_tdata;
  wire           dsc_tvalid;
  wire           dsc_tlast;
  wire  [31:0]   ahb_hrdata;
  wire           ahb_hreadyout;
  wire           ahb_hresp;
  wire           irq;
  wire  [15:0]   scan_out;

  pcs_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .pts_tdata     (32'd0),
    .pts_tuser     (15'd0),
    .pts_tvalid    (1'b0),
    .pts_tlast     (1'b0),
    .pts_tready    (pts_tready),
    .lbl_tdata     (lbl_tdata),
    .lbl_tvalid    (lbl_tvalid),
    .lbl_tlast     (lbl_tlast),
    .lbl_tready    (1'b1),
    .dsc_tdata     (dsc_tdata),
    .dsc_tvalid    (dsc_tvalid),
    .dsc_tlast     (dsc_tlast),
    .dsc_tready    (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  // ==========================================================================
  // Sampling
  // ==========================================================================

  string names [OUTPUTS] = '{"pts_tready", "lbl_tvalid", "dsc_tvalid",
                             "ahb_hreadyout", "ahb_hresp", "irq"};

  logic    [OUTPUTS-1:0] values;
  bit                    checking = 1'b0;
  int                    unknown_samples [OUTPUTS];
  realtime               first_unknown   [OUTPUTS];
  int                    samples = 0;

  assign values = {irq, ahb_hresp, ahb_hreadyout, dsc_tvalid, lbl_tvalid, pts_tready};

  function automatic string padded(input string text, input int width);
    while (text.len() < width)
      text = {text, " "};
    return text;
  endfunction

  // Outputs change only at rising edges, so a sample at every falling edge
  // of either clock sees each value that they take.
  task automatic sample();
    samples++;
    for (int index = 0; index < OUTPUTS; index++)
      if ($isunknown(values[index])) begin
        if (unknown_samples[index] == 0)
          first_unknown[index] = $realtime;
        unknown_samples[index]++;
      end
  endtask

  always @(negedge core_clk)
    if (checking)
      sample();

  always @(negedge hclk)
    if (checking)
      sample();

  // ==========================================================================
  // Reset and check
  // ==========================================================================

  real reset_ns;
  int  core_edges = 0;
  int  hclk_edges = 0;
  int  unknown_outputs;

  always @(posedge core_clk)
    if (!core_rst_n)
      core_edges++;

  always @(posedge hclk)
    if (!hresetn)
      hclk_edges++;

  initial begin
    if (!$value$plusargs("reset_ns=%f", reset_ns))
      reset_ns = MIN_RESET_NS;

    // hresetn is released between hclk edges, as a synchronous reset must be
    #(reset_ns);
    core_rst_n = 1'b1;
    hresetn    = 1'b1;
    $display("both resets held %0.3f ns: %0d core_clk and %0d hclk rising edges",
             reset_ns, core_edges, hclk_edges);

    checking = 1'b1;
    sample();
    repeat (CHECK_HCLK) @(posedge hclk);
    checking = 1'b0;

    unknown_outputs = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown_samples[index] == 0) begin
        $display("%s known in all %0d samples", padded(names[index], 14), samples);
      end else begin
        unknown_outputs++;
        $display("%s unknown in %0d of %0d samples, first at %0.3f ns",
                 padded(names[index], 14), unknown_samples[index], samples, first_unknown[index]);
      end
    end

    $display("unknown control outputs after reset: %0d", unknown_outputs);
    $display("FIGURE unknown_control_outputs %0d", unknown_outputs);
    if (unknown_outputs != 0) begin
      $display("XCHECK FAIL %0d of %0d control outputs unknown after reset", unknown_outputs, OUTPUTS);
      $fatal(1);
    end
    $display("XCHECK PASS");
    $finish;
  end

endmodule
