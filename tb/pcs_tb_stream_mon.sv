// ============================================================================
// pcs_tb_stream_mon.sv
// Output stream sink, checker and beat counter
// ============================================================================

`timescale 1ns/1ps

module pcs_tb_stream_mon #(
  parameter string NAME  = "lbl",
  parameter int    WIDTH = 64,
  parameter int    DEPTH = 32768
) (
  input  logic             core_clk,
  input  logic             sample,
  input  logic             drive,
  input  logic             in_reset,
  input  logic             armed,
  input  longint           cycle,
  input  logic [WIDTH-1:0] tdata,
  input  logic             tlast,
  input  logic             tvalid,
  output logic             tready
);

  import pcs_tb_pkg::*;

  logic [WIDTH:0] expected [DEPTH];
  string          case_name     = "";
  int             count         = 0;
  int             index         = 0;
  bit             checking      = 0;
  int             transfers     = 0;
  int             sectors       = 0;
  longint         sector_end [1024];

  ready_mode_t    ready_mode    = READY_ALWAYS;
  int             ready_percent = 100;
  int             window        = 0;
  random_source   draws;

  initial begin
    tready = 1'b1;
    draws  = new(7);
  end

  // --------------------------------------------------------------------------
  // Expected beats
  // --------------------------------------------------------------------------

  // The first line holds the number of beats. A line missing or left over
  // shows in the fill pattern around the last beat.
  task automatic load(input string path, input string name);
    int file;
    logic [WIDTH:0] fill = '1;

    file = $fopen(path, "r");
    if (file == 0)
      bench_fail($sformatf("%s: cannot open %s", name, path));
    $fclose(file);

    for (int i = 0; i < DEPTH; i++)
      expected[i] = fill;
    $readmemh(path, expected);
    if ($isunknown(expected[0]) || expected[0] > (WIDTH + 1)'(DEPTH - 2))
      bench_fail($sformatf("%s: %s has a bad beat count", name, path));
    count = int'(expected[0]);
    if (count > 0 && expected[count] === fill)
      bench_fail($sformatf("%s: %s holds fewer beats than its count %0d", name, path, count));
    if (expected[count + 1] !== fill)
      bench_fail($sformatf("%s: %s holds more beats than its count %0d", name, path, count));

    case_name = name;
    restart();
  endtask

  task automatic restart();
    index     = 0;
    sectors   = 0;
    transfers = 0;
    checking  = 1;
  endtask

  function automatic bit done();
    return index == count;
  endfunction

  // Corrupts one expected beat, to show that a wrong beat fails the run.
  task automatic corrupt(input int beat);
    expected[beat + 1][0] = ~expected[beat + 1][0];
  endtask

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Random ready changes its odds every 32 cycles, so that the stream sees
  // long stalls and long bursts as well as scattered ones.
  task automatic set_ready(input ready_mode_t mode, input int seed);
    ready_mode = mode;
    draws      = new(seed);
  endtask

  always @(posedge drive) begin
    case (ready_mode)
      READY_ALWAYS: tready <= 1'b1;
      READY_RANDOM: begin
        if (window == 0) begin
          case (draws.below(4))
            0:       ready_percent = 5;
            1:       ready_percent = 40;
            2:       ready_percent = 80;
            default: ready_percent = 100;
          endcase
        end
        window = (window + 1) % 32;
        tready <= draws.percent(ready_percent);
      end
      default: tready <= 1'b0;
    endcase
  end

  // --------------------------------------------------------------------------
  // Transfers and stream rules
  // --------------------------------------------------------------------------

  logic             held       = 1'b0;
  logic [WIDTH-1:0] held_data  = '0;
  logic             held_last  = 1'b0;

  always @(posedge sample) begin
    if (armed && !in_reset) begin
      if ($isunknown(tvalid))
        bench_fail($sformatf("%s_tvalid unknown at cycle %0d", NAME, cycle));

      if (held) begin
        if (tvalid !== 1'b1)
          bench_fail($sformatf("%s_tvalid dropped before tready at cycle %0d", NAME, cycle));
        if (tdata !== held_data || tlast !== held_last)
          bench_fail($sformatf("%s beat changed while not taken at cycle %0d: was %0h, now %0h",
                               NAME, cycle, {held_last, held_data}, {tlast, tdata}));
      end

      if (tvalid && tready)
        take();

      held      = tvalid && !tready;
      held_data = tdata;
      held_last = tlast;
    end else begin
      held = 1'b0;
    end
  end

  // The transfer completes on the coming edge, one cycle after this sample.
  task automatic take();
    logic [WIDTH:0] beat;
    logic [WIDTH:0] want;

    beat = {tlast, tdata};
    if (!checking)
      bench_fail($sformatf("%s beat 0x%0h with no beat expected at cycle %0d",
                           NAME, beat, cycle));
    if (index >= count)
      bench_fail($sformatf("%s case %s: extra beat %0d, got 0x%0h", NAME, case_name, index, beat));

    want = expected[index + 1];
    if (beat !== want)
      bench_fail($sformatf("%s case %s beat %0d (sector %0d): expected tlast %0b data 0x%0h, got tlast %0b data 0x%0h",
                           NAME, case_name, index, sectors, want[WIDTH], want[WIDTH-1:0],
                           beat[WIDTH], beat[WIDTH-1:0]));
    index++;
    transfers++;
    if (tlast) begin
      if (sectors < 1024)
        sector_end[sectors] = cycle + 1;
      sectors++;
    end
  endtask

endmodule
