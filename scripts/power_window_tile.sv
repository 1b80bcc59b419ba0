// ============================================================================
// power_window_tile.sv   Activity window around the fit tile testbench
// ============================================================================
`timescale 1ns/1ps

module power_window;

  vtx_tile_tb bench ();

  // The load window spans the middle half of the pairs, and the tail window
  // the idle cycles after the last result has left the tile.
  localparam int TAIL_SETTLE = 24;
  localparam int TAIL_CYCLES = 48;

  string   window = "load";
  string   dump   = "power.vcd";
  longint  start_ps;
  longint  stop_ps;
  int      cycles = 0;
  int      pairs  = 0;
  bit      open   = 1'b0;

  always @(posedge bench.clk)
    if (open) begin
      cycles++;
      if (bench.pair_in_valid)
        pairs++;
    end

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", dump));
    // The dump starts at time 0 and the power script keeps the window. A
    // dump started later lets Verilator 5.046 write the insides of a
    // hierarchically Verilated part under the codes of other nets, or crash.
    $dumpfile(dump);
    $dumpvars(1, bench.dut);

    // Start
    if (window == "tail") begin
      do @(posedge bench.clk);
      while (bench.pair_count == 0 || bench.driven_entry < bench.pair_count || bench.pair_in_valid);
      repeat (TAIL_SETTLE) @(posedge bench.clk);
    end else begin
      do @(posedge bench.clk);
      while (bench.pair_count == 0 || bench.driven_entry < bench.pair_count / 4);
    end
    start_ps = longint'($realtime * 1000.0);
    open     = 1'b1;

    // Stop
    if (window == "tail")
      repeat (TAIL_CYCLES) @(posedge bench.clk);
    else
      do @(posedge bench.clk);
      while (bench.driven_entry < 3 * bench.pair_count / 4);
    open    = 1'b0;
    stop_ps = longint'($realtime * 1000.0);
    $display("WINDOW %0d %0d cycles %0d load %0.3f", start_ps, stop_ps, cycles,
             real'(pairs) / real'(cycles));
  end

endmodule
