// ============================================================================
// power_window_top.sv   Activity window around the top-level testbench
// ============================================================================
`timescale 1ns/1ps

module power_window;

  vtx_top_tb bench ();

  // The mark window lies between the workload's throughput marks, the events
  // window holds events 10 to 29 of the quarter-rate run, and the idle
  // window lies inside the idle run's long pause after configuration.
  localparam int FIRST_EVENT = 10;
  localparam int LAST_EVENT  = 30;
  localparam int IDLE_SETTLE = 500;
  localparam int IDLE_CYCLES = 2000;

  string   window = "mark";
  string   dump   = "power.vcd";
  longint  start_ps;
  longint  stop_ps;
  int      cycles = 0;
  int      first_event;
  bit      open   = 1'b0;

  always @(posedge bench.clk)
    if (open)
      cycles++;

  initial begin
    void'($value$plusargs("window=%s", window));
    void'($value$plusargs("vcd=%s", dump));
    // The dump starts at time 0 and the power script keeps the window.
    // Every traced signal is dumped whatever the arguments of $dumpvars,
    // so the nets inside the tile instances are included.
    $dumpfile(dump);
    $dumpvars(1, bench.dut);

    // Start
    case (window)
      "mark":   do @(posedge bench.clk); while (!bench.mark_started);
      "events": do @(posedge bench.clk); while (bench.events_started < FIRST_EVENT);
      default: begin
        do @(posedge bench.clk); while (bench.stim_state != "IDLE");
        repeat (IDLE_SETTLE) @(posedge bench.clk);
      end
    endcase
    start_ps    = longint'($realtime * 1000.0);
    first_event = bench.events_started;
    open        = 1'b1;

    // Stop
    case (window)
      "mark":   do @(posedge bench.clk); while (!bench.mark_stop_issued);
      "events": do @(posedge bench.clk); while (bench.events_started < LAST_EVENT);
      default:  repeat (IDLE_CYCLES) @(posedge bench.clk);
    endcase
    open    = 1'b0;
    stop_ps = longint'($realtime * 1000.0);
    $display("WINDOW %0d %0d cycles %0d load %0.3f", start_ps, stop_ps, cycles,
             64.0 * real'(bench.events_started - first_event) / real'(cycles));
  end

endmodule
