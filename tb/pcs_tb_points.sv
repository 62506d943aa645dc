// ============================================================================
// pcs_tb_points.sv
// Point stream source of the testbench
// ============================================================================

`timescale 1ns/1ps

interface pcs_tb_points (
  input  logic        core_clk,
  input  logic        sample,
  input  logic        drive,
  output logic [31:0] tdata,
  output logic [14:0] tuser,
  output logic        tlast,
  output logic        tvalid,
  input  logic        tready
);

  import pcs_tb_pkg::*;

  // Beats stall for at most this long without an error, which covers a bank
  // waiting for two full sectors of fit and label pass.
  int stall_limit = 40000;
  int gap_percent = 0;
  int sent        = 0;
  random_source gaps;

  initial begin
    tdata  = '0;
    tuser  = '0;
    tlast  = 1'b0;
    tvalid = 1'b0;
    gaps   = new(1);
  end

  task automatic cycles(input int count);
    repeat (count) @(posedge drive);
  endtask

  task automatic stop();
    tvalid = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // One beat
  // --------------------------------------------------------------------------

  // Called at a drive point, returns at the drive point after the transfer
  // with tvalid still 1, so that beats follow back to back.
  task automatic send(input logic [31:0] data, input logic [14:0] user, input logic last);
    int stalled = 0;

    if (gap_percent > 0 && gaps.percent(gap_percent)) begin
      tvalid = 1'b0;
      cycles(1 + gaps.below(4));
    end

    tdata  = data;
    tuser  = user;
    tlast  = last;
    tvalid = 1'b1;
    forever begin
      @(posedge sample);
      if (tready === 1'b1)
        break;
      stalled++;
      if (stalled > stall_limit)
        bench_fail($sformatf("point beat %0d not taken for %0d cycles", sent, stalled));
      @(posedge drive);
    end
    sent++;
    @(posedge drive);
  endtask

endinterface
