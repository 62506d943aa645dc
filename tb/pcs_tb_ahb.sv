// ============================================================================
// pcs_tb_ahb.sv
// AHB-Lite master of the testbench
// ============================================================================

`timescale 1ns/1ps

interface pcs_tb_ahb (
  input  logic        hclk,
  input  logic        sample,
  input  logic        drive,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  input  logic [31:0] hrdata,
  input  logic        hreadyout,
  input  logic        hresp
);

  import pcs_tb_pkg::*;

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // A command waits for the core through two crossings, far below this.
  int hang_limit  = 2000;
  int wait_states = 0;
  bit busy        = 0;

  initial begin
    hsel   = 1'b0;
    haddr  = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
    hwdata = '0;
  end

  // --------------------------------------------------------------------------
  // Timing
  // --------------------------------------------------------------------------

  task automatic cycles(input int count);
    repeat (count) @(posedge drive);
  endtask

  task automatic park();
    hsel   = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize  = 3'd2;
  endtask

  // --------------------------------------------------------------------------
  // Data phase
  // --------------------------------------------------------------------------

  // Waits out the data phase that starts at the current drive point. The two
  // cycles of an ERROR response are checked here. cut is set when hresetn
  // falls, which ends the transfer as a reset master would.
  task automatic data_phase(input string what, output logic [31:0] rdata,
                            output bit error, output bit cut);
    bit first_error = 0;
    int count       = 0;

    rdata = '0;
    error = 0;
    cut   = 0;
    forever begin
      @(posedge sample);
      if (!hresetn) begin
        cut = 1;
        break;
      end
      if (hreadyout) begin
        rdata = hrdata;
        error = hresp;
        if (hresp && !first_error)
          bench_fail($sformatf("%s: ERROR response without its first cycle", what));
        if (!hresp && first_error)
          bench_fail($sformatf("%s: ERROR response dropped in its second cycle", what));
        break;
      end
      if (first_error)
        bench_fail($sformatf("%s: ERROR response longer than two cycles", what));
      first_error = hresp;
      count++;
      if (count > hang_limit)
        bench_fail($sformatf("%s: bus hang, no HREADYOUT for %0d cycles", what, count));
      @(posedge drive);
    end
    wait_states = count;
    @(posedge drive);
  endtask

  // --------------------------------------------------------------------------
  // Single transfer
  // --------------------------------------------------------------------------

  task automatic transfer(input bit write, input logic [11:0] address,
                          input logic [31:0] wdata, input logic [2:0] size,
                          output logic [31:0] rdata, output bit error, output bit cut);
    string what = $sformatf("AHB %s 0x%03h", write ? "write" : "read", address);

    busy = 1;
    @(posedge drive);
    while (!hresetn)
      @(posedge drive);

    hsel   = 1'b1;
    haddr  = address;
    htrans = NONSEQ;
    hwrite = write;
    hsize  = size;
    forever begin
      @(posedge sample);
      if (!hresetn) begin
        park();
        rdata = '0;
        error = 0;
        cut   = 1;
        busy  = 0;
        return;
      end
      if (hreadyout)
        break;
      @(posedge drive);
    end

    @(posedge drive);
    park();
    hwdata = write ? wdata : 32'h0;
    data_phase(what, rdata, error, cut);
    busy = 0;
  endtask

  // --------------------------------------------------------------------------
  // Checked accesses
  // --------------------------------------------------------------------------

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    bit cut;
    transfer(1, address, data, 3'd2, unused, error, cut);
    if (cut)
      bench_fail($sformatf("AHB write 0x%03h cut by an unexpected hresetn", address));
    if (error)
      bench_fail($sformatf("AHB write 0x%03h = 0x%08h ended with ERROR", address, data));
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit cut;
    transfer(0, address, 32'h0, 3'd2, data, error, cut);
    if (cut)
      bench_fail($sformatf("AHB read 0x%03h cut by an unexpected hresetn", address));
    if (error)
      bench_fail($sformatf("AHB read 0x%03h ended with ERROR", address));
    if ($isunknown(data))
      bench_fail($sformatf("AHB read 0x%03h returned unknown bits 0x%08h", address, data));
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] expected,
                             input string what);
    logic [31:0] data;
    read(address, data);
    if (data !== expected)
      bench_fail($sformatf("%s: register 0x%03h expected 0x%08h got 0x%08h",
                           what, address, expected, data));
  endtask

  // --------------------------------------------------------------------------
  // Write followed by a read in the next cycle
  // --------------------------------------------------------------------------

  // The read's address phase overlaps the write's data phase. With start_now
  // the write's address phase is driven at once, without waiting for the next
  // drive point, so the caller can place it in the first cycle after a reset.
  task automatic write_then_read(input logic [11:0] waddress, input logic [31:0] wdata,
                                 input logic [11:0] raddress, input bit start_now,
                                 output logic [31:0] rdata);
    bit error;
    bit cut;
    string what = $sformatf("AHB write 0x%03h then read 0x%03h", waddress, raddress);

    busy = 1;
    if (!start_now)
      @(posedge drive);
    hsel   = 1'b1;
    haddr  = waddress;
    htrans = NONSEQ;
    hwrite = 1'b1;
    hsize  = 3'd2;
    @(posedge sample);
    if (!hreadyout)
      bench_fail($sformatf("%s: HREADYOUT low in the write's address phase", what));

    @(posedge drive);
    hwdata = wdata;
    haddr  = raddress;
    hwrite = 1'b0;
    forever begin
      @(posedge sample);
      if (!hresetn)
        bench_fail($sformatf("%s: cut by an unexpected hresetn", what));
      if (hreadyout)
        break;
      if (hresp)
        bench_fail($sformatf("%s: write ended with ERROR", what));
      @(posedge drive);
    end
    if (hresp)
      bench_fail($sformatf("%s: write ended with ERROR", what));

    @(posedge drive);
    park();
    hwdata = 32'h0;
    data_phase(what, rdata, error, cut);
    if (error || cut)
      bench_fail($sformatf("%s: read did not end with OKAY", what));
    busy = 0;
  endtask

endinterface
