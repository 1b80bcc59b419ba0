// ============================================================================
// vtx_top_tb.sv   Self-checking testbench of the top level
// ============================================================================
`timescale 1ns/1ps

module vtx_top_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int STIM_DEPTH    = 1 << 18;
  localparam int OUT_DEPTH     = 1 << 16;
  localparam int INIT_RESET    = 10;
  localparam int STALL_LIMIT   = 20000;
  localparam int TAIL_CYCLES   = 400;
  localparam int LATENCY_LIMIT = 192;
  localparam int PRINT_LIMIT   = 6;

  // The reset pin is registered inside the block, so the outputs are only
  // required low once rst_n has been seen low for RESET_LAG + 1 samples.
  // Output words of the old segment are accepted until RESET_LAG samples
  // after the first low sample.
  localparam int RESET_LAG     = 4;

  // Samples after the rise of rst_n within which hit_in_ready must be high
  // (eight cycles of the specification and one of rounding).
  localparam int READY_AFTER_RESET = 9;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic [63:0] hit_in_data    = '0;
  logic        hit_in_valid   = 1'b0;
  wire         hit_in_ready;
  wire  [63:0] trig_out_data;
  wire         trig_out_valid;
  logic        trig_out_ready = 1'b1;
  logic        scan_en        = 1'b0;
  logic        test_mode      = 1'b0;
  logic [7:0]  scan_in        = '0;
  wire  [7:0]  scan_out;

  vtx_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hit_in_data    (hit_in_data),
    .hit_in_valid   (hit_in_valid),
    .hit_in_ready   (hit_in_ready),
    .trig_out_data  (trig_out_data),
    .trig_out_valid (trig_out_valid),
    .trig_out_ready (trig_out_ready),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int errors   = 0;
  bit finished = 1'b0;

  // ==========================================================================
  // Clock and phases
  // ==========================================================================
  // Inputs change at 10 % of the period after the rising edge and outputs are
  // sampled at 90 %, so the bench also holds with annotated delays. The clock
  // stops once the verdict is printed and the run ends for lack of events,
  // which keeps the verdict the last line of the log.
  real  period_ns = 7.3;
  int   cycle     = 0;
  event drive_point;
  event sample_point;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns) && period_ns <= 0.0)
      period_ns = 7.3;
    #(period_ns * 0.5);
    while (!finished) begin
      clk = 1'b1;
      cycle++;
      #(period_ns * 0.1);
      -> drive_point;
      #(period_ns * 0.4);
      clk = 1'b0;
      #(period_ns * 0.4);
      -> sample_point;
      #(period_ns * 0.1);
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================
  logic [67:0] stim [0:STIM_DEPTH-1];
  logic [67:0] prim [0:OUT_DEPTH-1];
  logic [67:0] rb   [0:OUT_DEPTH-1];
  int          stim_count;
  int          prim_count;
  int          rb_count;
  string       test_name = "workload";
  string       case_dir;
  int unsigned seed      = 1;

  function automatic bit readable(input string path);
    int fd;
    fd = $fopen(path, "r");
    if (fd == 0)
      return 1'b0;
    $fclose(fd);
    return 1'b1;
  endfunction

  // ==========================================================================
  // Error reporting
  // ==========================================================================
  task automatic report(input string text);
    if (finished)
      return;
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
    else if (errors == PRINT_LIMIT + 1)
      $display("ERROR further errors are counted but not printed");
  endtask

  function automatic string padded(input string name);
    string text;
    text = name;
    while (text.len() < 10)
      text = {text, " "};
    return text;
  endfunction

  function automatic string field_line(input string name, input longint expected,
                                       input longint got);
    string mark;
    mark = expected != got ? "   <<" : "";
    return $sformatf("\n    %s %12d %12d%s", padded(name), expected, got, mark);
  endfunction

  function automatic string prim_fields(input logic [63:0] e, input logic [63:0] g);
    string s;
    s = $sformatf("\n    %s %12s %12s", padded("field"), "expected", "got");
    s = {s, field_line("vertex", longint'(e[62]),             longint'(g[62]))};
    s = {s, field_line("index",  longint'(e[61:56]),          longint'(g[61:56]))};
    s = {s, field_line("event",  longint'(e[55:48]),          longint'(g[55:48]))};
    s = {s, field_line("energy", longint'(e[47:36]),          longint'(g[47:36]))};
    s = {s, field_line("z",      longint'($signed(e[35:24])), longint'($signed(g[35:24])))};
    s = {s, field_line("dir_x",  longint'($signed(e[23:12])), longint'($signed(g[23:12])))};
    s = {s, field_line("dir_y",  longint'($signed(e[11:0])),  longint'($signed(g[11:0])))};
    return s;
  endfunction

  function automatic string rb_fields(input logic [63:0] e, input logic [63:0] g);
    string s;
    s = $sformatf("\n    %s %12s %12s", padded("field"), "expected", "got");
    s = {s, field_line("source",  longint'(e[62:60]), longint'(g[62:60]))};
    s = {s, field_line("address", longint'(e[55:48]), longint'(g[55:48]))};
    s = {s, field_line("data",    longint'(e[47:0]),  longint'(g[47:0]))};
    return s;
  endfunction

  // ==========================================================================
  // Random sources
  // ==========================================================================
  int unsigned gap_state;
  int unsigned ready_state;
  int unsigned idle_state;

  function automatic int unsigned shuffle(input int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  function automatic int unsigned gap_random();
    gap_state = shuffle(gap_state);
    return gap_state;
  endfunction

  function automatic int unsigned ready_random();
    ready_state = shuffle(ready_state);
    return ready_state;
  endfunction

  function automatic int unsigned idle_random();
    idle_state = shuffle(idle_state);
    return idle_state;
  endfunction

  // ==========================================================================
  // Shared state
  // ==========================================================================
  // Expected streams are indexed from 1, entry 0 of each file being its count.
  // Event g of the stimulus (counted from 0 over the whole run) owns prim[g+1].
  int  prim_next     = 1;
  int  rb_next       = 1;
  int  segment_prims = 0;
  int  segment_reads = 0;

  int  events_started = 0;
  int  events_ended   = 0;
  int  reads_issued   = 0;
  bit  event_open     = 1'b0;
  int  end_cycle   [0:OUT_DEPTH-1];
  bit  end_clear   [0:OUT_DEPTH-1];

  bit  waiting       = 1'b0;
  int  stall         = 0;
  int  stim_entry    = 0;
  string stim_state  = "power-on reset";

  int  ready_mode    = 0;
  int  ready_prob    = 0;
  int  ready_hold    = 0;
  int  gap_prob      = 0;

  bit  mark_start_armed = 1'b0;
  bit  mark_stop_armed  = 1'b0;
  bit  mark_started     = 1'b0;
  bit  mark_stopped     = 1'b0;
  bit  mark_stop_issued = 1'b0;
  int  mark_start_cycle;
  int  mark_start_event;
  int  mark_stop_cycle;
  int  mark_stop_event;

  int  latency_max   = -1;
  int  latency_count = 0;

  // ==========================================================================
  // Run end
  // ==========================================================================
  task automatic finish_run();
    if (finished)
      return;
    finished = 1'b1;

    if (mark_started && mark_stop_issued) begin
      int span;
      int count;
      span  = mark_stop_cycle - mark_start_cycle;
      count = mark_stopped ? mark_stop_event - mark_start_event
                           : events_started - mark_start_event;
      if (count > 0) begin
        $display("throughput window of %0d cycles holds %0d events", span, count);
        $display("FIGURE event_cycles %0d", (span + count - 1) / count);
      end else begin
        report("throughput window holds no event");
      end
    end else if (test_name == "workload") begin
      report("workload run has no throughput window (MARK entries)");
    end

    if (latency_count > 0)
      $display("FIGURE decision_latency %0d", latency_max);

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
  endtask

  // ==========================================================================
  // Output ready pattern
  // ==========================================================================
  always @(drive_point) begin
    case (ready_mode)
      1: trig_out_ready = (ready_random() & 32'hff) < ready_prob;
      2: begin
        if (ready_hold > 0) begin
          trig_out_ready = 1'b0;
          ready_hold--;
        end else begin
          trig_out_ready = 1'b1;
        end
      end
      default: trig_out_ready = 1'b1;
    endcase
  end

  // ==========================================================================
  // Output monitor
  // ==========================================================================
  logic [15:0] rst_history    = '1;
  bit          reset_acted    = 1'b0;
  logic        last_valid     = 1'b0;
  logic        last_ready     = 1'b0;
  logic [63:0] last_data      = '0;
  int          present_cycle  = 0;
  bit          present_ok     = 1'b0;
  int          last_ready_low = 0;
  int          ready_deadline = -1;

  task automatic close_segment();
    if (prim_next <= segment_prims || rb_next <= segment_reads)
      $display("reset at cycle %0d discards %0d primitives and %0d read-backs", cycle,
               segment_prims - prim_next + 1 > 0 ? segment_prims - prim_next + 1 : 0,
               segment_reads - rb_next + 1 > 0 ? segment_reads - rb_next + 1 : 0);
    while (prim_next <= segment_prims && prim_next <= prim_count) begin
      if (prim[prim_next][67:64] == 4'h0)
        report($sformatf("reset: required primitive %0d (0x%016h) never appeared",
                         prim_next - 1, prim[prim_next][63:0]));
      prim_next++;
    end
    while (rb_next <= segment_reads && rb_next <= rb_count) begin
      if (rb[rb_next][67:64] == 4'h0)
        report($sformatf("reset: required read-back %0d (0x%016h) never appeared",
                         rb_next - 1, rb[rb_next][63:0]));
      rb_next++;
    end
  endtask

  task automatic take_primitive(input logic [63:0] word);
    logic [63:0] expected;
    int          g;
    int          latency;
    if (prim_next > prim_count) begin
      report($sformatf("unexpected primitive 0x%016h after all %0d expected ones%s",
                       word, prim_count, prim_fields(64'h0, word)));
      return;
    end
    expected = prim[prim_next][63:0];
    g        = prim_next - 1;
    if (word !== expected) begin
      report($sformatf("primitive %0d: expected 0x%016h, got 0x%016h%s",
                       g, expected, word, prim_fields(expected, word)));
    end else if (g < events_ended) begin
      latency = present_cycle - end_cycle[g];
      latency_count++;
      if (latency > latency_max)
        latency_max = latency;
      if (present_ok && end_clear[g] && latency > LATENCY_LIMIT)
        report($sformatf("primitive %0d: decision latency %0d cycles exceeds %0d",
                         g, latency, LATENCY_LIMIT));
    end
    prim_next++;
  endtask

  task automatic take_readback(input logic [63:0] word);
    logic [63:0] expected;
    if (rb_next > rb_count) begin
      report($sformatf("unexpected read-back 0x%016h after all %0d expected ones%s",
                       word, rb_count, rb_fields(64'h0, word)));
      return;
    end
    expected = rb[rb_next][63:0];
    if (word !== expected)
      report($sformatf("read-back %0d: expected 0x%016h, got 0x%016h%s",
                       rb_next - 1, expected, word, rb_fields(expected, word)));
    rb_next++;
  endtask

  always @(sample_point) begin
    bit in_transfer;
    bit out_transfer;
    bit settling;

    rst_history = {rst_history[14:0], rst_n};
    settling    = ~&rst_history[RESET_LAG:0];

    // Reset behaviour
    if (!rst_history[RESET_LAG]) begin
      reset_acted = 1'b1;
      close_segment();
    end
    if (rst_history[RESET_LAG:0] == '0) begin
      if (hit_in_ready !== 1'b0)
        report($sformatf("hit_in_ready is %b during reset", hit_in_ready));
      if (trig_out_valid !== 1'b0)
        report($sformatf("trig_out_valid is %b during reset", trig_out_valid));
    end
    if (rst_history[1:0] == 2'b01) begin
      ready_deadline = cycle + READY_AFTER_RESET;
      if (hit_in_ready !== 1'b0)
        report($sformatf("hit_in_ready is %b in the first cycle after rst_n rose", hit_in_ready));
    end
    if (ready_deadline >= 0) begin
      if (hit_in_ready === 1'b1)
        ready_deadline = -1;
      else if (cycle >= ready_deadline) begin
        report($sformatf("hit_in_ready still low %0d cycles after rst_n rose",
                         READY_AFTER_RESET));
        ready_deadline = -1;
      end
    end

    // Unknown values
    if (reset_acted) begin
      if ($isunknown(hit_in_ready))
        report($sformatf("hit_in_ready is %b", hit_in_ready));
      if ($isunknown(trig_out_valid))
        report($sformatf("trig_out_valid is %b", trig_out_valid));
      if (trig_out_valid === 1'b1 && $isunknown(trig_out_data))
        report($sformatf("trig_out_data is 0x%016h while valid", trig_out_data));
    end

    // Output hold rule
    if (!settling && last_valid === 1'b1 && last_ready !== 1'b1) begin
      if (trig_out_valid !== 1'b1)
        report("trig_out_valid fell before the word was taken");
      else if (trig_out_data !== last_data)
        report($sformatf("trig_out_data changed from 0x%016h to 0x%016h before it was taken",
                         last_data, trig_out_data));
    end

    // New word presented
    if (trig_out_valid === 1'b1 && (last_valid !== 1'b1 || last_ready === 1'b1)) begin
      present_cycle = cycle;
      present_ok    = last_ready_low < events_end_cycle(prim_next - 1);
    end

    // Transfers
    in_transfer  = rst_n && hit_in_valid && hit_in_ready === 1'b1;
    out_transfer = trig_out_valid === 1'b1 && trig_out_ready;
    if (out_transfer) begin
      if (trig_out_data[63] === 1'b0)
        take_primitive(trig_out_data);
      else if (trig_out_data[63] === 1'b1)
        take_readback(trig_out_data);
      else
        report($sformatf("trig_out_data is 0x%016h while valid", trig_out_data));
    end
    if (!trig_out_ready)
      last_ready_low = cycle;

    last_valid = trig_out_valid;
    last_ready = trig_out_ready;
    last_data  = trig_out_data;

    // Watchdog
    if (in_transfer || out_transfer)
      stall = 0;
    else if (waiting && trig_out_ready)
      stall++;
    if (stall > STALL_LIMIT && !finished) begin
      errors++;
      $display("ERROR cycle %0d: watchdog, no transfer for %0d cycles at stimulus entry %0d (%s)",
               cycle, STALL_LIMIT, stim_entry, stim_state);
      $display("ERROR %0d of %0d primitives and %0d of %0d read-backs received",
               prim_next - 1, prim_count, rb_next - 1, rb_count);
      finish_run();
    end
  end

  function automatic int events_end_cycle(input int g);
    if (g < 0 || g >= events_ended)
      return 1 << 30;
    return end_cycle[g];
  endfunction

  // ==========================================================================
  // Stream accounting
  // ==========================================================================
  // The stimulus is parsed as the block must parse it, so that DRAIN and the
  // reset segments know how many primitives and read-backs are due.
  task automatic open_event(input int at);
    if (event_open)
      return;
    event_open = 1'b1;
    if (mark_stop_armed && mark_started) begin
      mark_stop_armed = 1'b0;
      mark_stopped    = 1'b1;
      mark_stop_cycle = at;
      mark_stop_event = events_started;
    end
    if (mark_start_armed) begin
      mark_start_armed = 1'b0;
      mark_started     = 1'b1;
      mark_start_cycle = at;
      mark_start_event = events_started;
    end
    events_started++;
  endtask

  task automatic close_event(input int at);
    if (events_ended < OUT_DEPTH) begin
      end_cycle[events_ended] = at;
      end_clear[events_ended] = (prim_next - 1 >= events_ended);
    end
    events_ended++;
    event_open = 1'b0;
  endtask

  task automatic account_beat(input logic [63:0] beat, input int at);
    logic [31:0] word;
    for (int w = 0; w < 2; w++) begin
      word = w == 0 ? beat[31:0] : beat[63:32];
      case (word[31:30])
        2'b01: open_event(at);
        2'b10: begin
          open_event(at);
          close_event(at);
        end
        2'b11: begin
          case (word[29:26])
            4'd1: begin
              open_event(at);
              close_event(at);
            end
            4'd2: if (event_open) close_event(at);
            4'd3: begin
              if (event_open)
                close_event(at);
              reads_issued++;
            end
            4'd6: reads_issued++;
            default: ;
          endcase
        end
        default: ;
      endcase
    end
  endtask

  // ==========================================================================
  // Stimulus commands
  // ==========================================================================
  task automatic idle_inputs();
    hit_in_valid = 1'b0;
    hit_in_data  = {idle_random(), idle_random()};
  endtask

  task automatic run_beat(input logic [63:0] beat);
    bit taken;
    while (gap_prob != 0 && (gap_random() & 32'hff) < gap_prob) begin
      idle_inputs();
      @(drive_point);
    end
    hit_in_valid = 1'b1;
    hit_in_data  = beat;
    waiting      = 1'b1;
    taken        = 1'b0;
    while (!taken) begin
      @(sample_point);
      if (hit_in_ready === 1'b1) begin
        taken = 1'b1;
        account_beat(beat, cycle);
      end
      @(drive_point);
    end
    waiting = 1'b0;
  endtask

  task automatic run_drain(input int prim_target, input int rb_target);
    if (prim_target > prim_count) begin
      report($sformatf("stimulus has ended %0d events but prim.hex lists %0d primitives",
                       prim_target, prim_count));
      prim_target = prim_count;
    end
    if (rb_target > rb_count) begin
      report($sformatf("stimulus has issued %0d reads but rb.hex lists %0d read-backs",
                       rb_target, rb_count));
      rb_target = rb_count;
    end
    waiting = 1'b1;
    while (!finished && (prim_next <= prim_target || rb_next <= rb_target))
      @(sample_point);
    @(drive_point);
    waiting = 1'b0;
  endtask

  task automatic run_reset(input int length);
    idle_inputs();
    segment_prims = events_ended;
    segment_reads = reads_issued;
    event_open    = 1'b0;
    rst_n         = 1'b0;
    if (length < 1)
      length = 1;
    repeat (length) @(drive_point);
    rst_n = 1'b1;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin : stimulus
    bit loaded;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    gap_state   = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    ready_state = 32'h7f4a7c15 ^ (seed * 32'hc2b2ae35);
    idle_state  = 32'h2545f491 ^ (seed * 32'h27d4eb2f);
    if (gap_state == 0)   gap_state   = 1;
    if (ready_state == 0) ready_state = 1;
    if (idle_state == 0)  idle_state  = 1;
    case_dir = {"tests/cases/", test_name};

    loaded = 1'b1;
    foreach (stim[i]) stim[i] = '1;
    foreach (prim[i]) prim[i] = '1;
    foreach (rb[i])   rb[i]   = '1;
    if (!readable({case_dir, "/stim.hex"}) || !readable({case_dir, "/prim.hex"}) ||
        !readable({case_dir, "/rb.hex"})) begin
      report($sformatf("case files missing in %s", case_dir));
      loaded = 1'b0;
    end else begin
      $readmemh({case_dir, "/stim.hex"}, stim);
      $readmemh({case_dir, "/prim.hex"}, prim);
      $readmemh({case_dir, "/rb.hex"},   rb);
      check_count("stim.hex", stim[0], STIM_DEPTH, stim_count);
      check_count("prim.hex", prim[0], OUT_DEPTH,  prim_count);
      check_count("rb.hex",   rb[0],   OUT_DEPTH,  rb_count);
      if (stim_count < 0 || prim_count < 0 || rb_count < 0)
        loaded = 1'b0;
    end
    if (loaded) begin
      for (int i = 1; i <= stim_count; i++)
        if ($isunknown(stim[i]) || stim[i] === '1 || stim[i][67:64] > 4'd6) begin
          report($sformatf("stim.hex entry %0d is not a valid command", i));
          loaded = 1'b0;
          break;
        end
      for (int i = 1; i <= prim_count; i++)
        if ($isunknown(prim[i]) || prim[i][67:64] > 4'd1) begin
          report($sformatf("prim.hex entry %0d has no valid flag", i));
          loaded = 1'b0;
          break;
        end
      for (int i = 1; i <= rb_count; i++)
        if ($isunknown(rb[i]) || rb[i][67:64] > 4'd1) begin
          report($sformatf("rb.hex entry %0d has no valid flag", i));
          loaded = 1'b0;
          break;
        end
      if (stim_count + 1 < STIM_DEPTH && stim[stim_count + 1] !== '1 ||
          prim_count + 1 < OUT_DEPTH  && prim[prim_count + 1] !== '1 ||
          rb_count + 1 < OUT_DEPTH    && rb[rb_count + 1]     !== '1) begin
        report("a case file holds more entries than its count");
        loaded = 1'b0;
      end
    end
    if (!loaded)
      finish_run();
    else
      run_case();
  end

  // ==========================================================================
  // Case run
  // ==========================================================================
  task automatic run_case();
    logic [3:0]  command;
    logic [63:0] argument;

    $display("case %s: %0d stimulus entries, %0d primitives, %0d read-backs, seed %0d",
             case_dir, stim_count, prim_count, rb_count, seed);

    // Power-on reset
    idle_inputs();
    rst_n = 1'b0;
    repeat (INIT_RESET) @(drive_point);
    rst_n = 1'b1;

    // Command list
    for (int i = 1; i <= stim_count && !finished; i++) begin
      stim_entry = i;
      command    = stim[i][67:64];
      argument   = stim[i][63:0];
      case (command)
        4'd0: begin
          stim_state = "BEAT";
          run_beat(argument);
        end
        4'd1: begin
          stim_state = "IDLE";
          idle_inputs();
          repeat (argument[31:0]) @(drive_point);
        end
        4'd2: begin
          stim_state = "RESET";
          run_reset(argument[31:0]);
        end
        4'd3: begin
          idle_inputs();
          if (argument[3:0] > 4'd2)
            report($sformatf("stim.hex entry %0d: unknown READY mode %0d", i, argument[3:0]));
          ready_mode = int'(argument[3:0]);
          ready_prob = int'(argument[15:8]);
          ready_hold = int'(argument[47:16]);
        end
        4'd4: begin
          stim_state = "DRAIN";
          idle_inputs();
          run_drain(events_ended, reads_issued);
        end
        4'd5: begin
          idle_inputs();
          if (argument == 0) begin
            mark_start_armed = 1'b1;
            mark_started     = 1'b0;
            mark_stopped     = 1'b0;
            mark_stop_issued = 1'b0;
          end else begin
            mark_stop_issued = 1'b1;
            mark_stop_armed  = 1'b1;
            mark_stop_cycle  = cycle;
          end
        end
        4'd6: begin
          idle_inputs();
          gap_prob = int'(argument[15:8]);
        end
        default: ;
      endcase
    end

    // Final drain and tail
    stim_entry = stim_count + 1;
    stim_state = "end of stimulus";
    idle_inputs();
    if (events_ended != prim_count)
      report($sformatf("stimulus ends %0d events but prim.hex lists %0d primitives",
                       events_ended, prim_count));
    if (reads_issued != rb_count)
      report($sformatf("stimulus issues %0d reads but rb.hex lists %0d read-backs",
                       reads_issued, rb_count));
    run_drain(prim_count, rb_count);
    repeat (TAIL_CYCLES) @(drive_point);
    if (prim_next <= prim_count)
      report($sformatf("%0d primitives missing, first 0x%016h",
                       prim_count - prim_next + 1, prim[prim_next][63:0]));
    if (rb_next <= rb_count)
      report($sformatf("%0d read-backs missing, first 0x%016h",
                       rb_count - rb_next + 1, rb[rb_next][63:0]));
    finish_run();
  endtask

  task automatic check_count(input string name, input logic [67:0] head, input int depth,
                            output int count);
    count = int'(head[31:0]);
    if ($isunknown(head) || head[67:32] != 0 || count >= depth) begin
      report($sformatf("%s/%s has no valid entry count", case_dir, name));
      count = -1;
    end
  endtask

endmodule
