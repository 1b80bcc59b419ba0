// ============================================================================
// vtx_tile_tb.sv   Self-checking testbench of the fit tile
// ============================================================================
`timescale 1ns/1ps

module vtx_tile_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam int PAIR_DEPTH  = 1 << 15;
  localparam int LATENCY     = 16;
  localparam int INIT_RESET  = 10;
  localparam int TAIL_CYCLES = 64;
  localparam int PRINT_LIMIT = 6;

  // The tile registers its reset once more, so results due up to RESET_LAG
  // samples after rst_n is first seen low may still leave the tile.
  localparam int RESET_LAG   = 2;

  // The first pair after a reset goes in the third cycle with rst_n high.
  localparam int FIRST_PAIR  = 2;

  // ==========================================================================
  // Device under test
  // ==========================================================================
  logic         clk                 = 1'b0;
  logic         rst_n               = 1'b0;
  logic         pair_in_valid       = 1'b0;
  logic [3:0]   pair_in_tag         = '0;
  logic [5:0]   pair_in_index       = '0;
  logic [127:0] pair_in_electron    = '0;
  logic [127:0] pair_in_positron    = '0;
  logic [19:0]  cfg_res_cut         = '1;
  logic [19:0]  cfg_agree_cut       = '1;
  logic [19:0]  cfg_angle_cut       = '1;
  wire          result_out_valid;
  wire  [3:0]   result_out_tag;
  wire  [5:0]   result_out_index;
  wire          result_out_pass;
  wire  [19:0]  result_out_residual;
  wire  [18:0]  result_out_z;
  wire  [63:0]  result_out_slope;
  logic         scan_en             = 1'b0;
  logic         test_mode           = 1'b0;
  logic [3:0]   scan_in             = '0;
  wire  [3:0]   scan_out;

  vtx_tile dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pair_in_valid       (pair_in_valid),
    .pair_in_tag         (pair_in_tag),
    .pair_in_index       (pair_in_index),
    .pair_in_electron    (pair_in_electron),
    .pair_in_positron    (pair_in_positron),
    .cfg_res_cut         (cfg_res_cut),
    .cfg_agree_cut       (cfg_agree_cut),
    .cfg_angle_cut       (cfg_angle_cut),
    .result_out_valid    (result_out_valid),
    .result_out_tag      (result_out_tag),
    .result_out_index    (result_out_index),
    .result_out_pass     (result_out_pass),
    .result_out_residual (result_out_residual),
    .result_out_z        (result_out_z),
    .result_out_slope    (result_out_slope),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (scan_in),
    .scan_out            (scan_out)
  );

  int errors   = 0;
  bit finished = 1'b0;

  // ==========================================================================
  // Clock and phases
  // ==========================================================================
  // Inputs change at 10 % of the period after the rising edge and outputs are
  // sampled at 90 %. The clock stops once the verdict is printed, so the run
  // ends for lack of events and the verdict stays the last line of the log.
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
  logic [267:0] pairs   [0:PAIR_DEPTH-1];
  logic [115:0] results [0:PAIR_DEPTH-1];
  logic [19:0]  cuts    [0:3];
  int           pair_count;
  string        test_name = "random";
  string        case_name;
  string        case_dir;
  int unsigned  seed      = 1;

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

  function automatic string result_fields(input logic [115:0] e, input logic [115:0] g);
    string s;
    s = $sformatf("\n    %s %12s %12s", padded("field"), "expected", "got");
    s = {s, field_line("pass",     longint'(e[113]),                 longint'(g[113]))};
    s = {s, field_line("tag",      longint'(e[112:109]),             longint'(g[112:109]))};
    s = {s, field_line("index",    longint'(e[108:103]),             longint'(g[108:103]))};
    s = {s, field_line("residual", longint'(e[102:83]),              longint'(g[102:83]))};
    s = {s, field_line("z",        longint'($signed(e[82:64])),      longint'($signed(g[82:64])))};
    s = {s, field_line("u_ex",     longint'($signed(e[15:0])),       longint'($signed(g[15:0])))};
    s = {s, field_line("u_ey",     longint'($signed(e[31:16])),      longint'($signed(g[31:16])))};
    s = {s, field_line("u_px",     longint'($signed(e[47:32])),      longint'($signed(g[47:32])))};
    s = {s, field_line("u_py",     longint'($signed(e[63:48])),      longint'($signed(g[63:48])))};
    return s;
  endfunction

  // ==========================================================================
  // Random source
  // ==========================================================================
  int unsigned random_state;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // ==========================================================================
  // Run end
  // ==========================================================================
  int latency_min = 1 << 30;
  int latency_max = -1;
  int checked     = 0;

  task automatic finish_run();
    if (finished)
      return;
    if (latency_max >= 0)
      $display("FIGURE tile_latency %0d", latency_max);
    else
      report("no result was checked");
    if (latency_min != latency_max && latency_max >= 0)
      $display("latency ranged from %0d to %0d cycles", latency_min, latency_max);
    finished = 1'b1;
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d mismatches", errors);
  endtask

  // ==========================================================================
  // Result monitor
  // ==========================================================================
  // Pairs in flight, in presentation order: file entry and cycle.
  int          flight_entry [0:PAIR_DEPTH-1];
  int          flight_cycle [0:PAIR_DEPTH-1];
  int          flight_head  = 0;
  int          flight_tail  = 0;
  int          driven_entry = 0;
  logic [7:0]  rst_history  = '1;
  bit          reset_acted  = 1'b0;
  int          discarded    = 0;

  always @(sample_point) begin
    logic [115:0] got;
    logic [115:0] expected;
    int           latency;

    rst_history = {rst_history[6:0], rst_n};

    // Reset
    if (!rst_history[RESET_LAG]) begin
      reset_acted = 1'b1;
      discarded   += flight_tail - flight_head;
      flight_head = flight_tail;
    end
    if (rst_history[RESET_LAG:0] == '0 && result_out_valid !== 1'b0)
      report($sformatf("result_out_valid is %b during reset", result_out_valid));
    if (reset_acted && $isunknown(result_out_valid))
      report($sformatf("result_out_valid is %b", result_out_valid));

    // Pair taken in this cycle
    if (pair_in_valid) begin
      flight_entry[flight_tail] = driven_entry;
      flight_cycle[flight_tail] = cycle;
      flight_tail++;
    end

    // Result
    got = {2'b00, result_out_pass, result_out_tag, result_out_index, result_out_residual,
           result_out_z, result_out_slope};
    if (result_out_valid === 1'b1) begin
      if (flight_head == flight_tail) begin
        report($sformatf("unexpected result, tag %0d index %0d", result_out_tag,
                         result_out_index));
      end else begin
        expected = results[flight_entry[flight_head]];
        latency  = cycle - flight_cycle[flight_head];
        if (latency < latency_min) latency_min = latency;
        if (latency > latency_max) latency_max = latency;
        if (latency != LATENCY)
          report($sformatf("pair %0d: result after %0d cycles, not %0d",
                           flight_entry[flight_head] - 1, latency, LATENCY));
        if ($isunknown(got))
          report($sformatf("pair %0d: result holds unknown bits 0x%029h",
                           flight_entry[flight_head] - 1, got));
        else if (got !== expected)
          report($sformatf("pair %0d: expected 0x%029h, got 0x%029h%s",
                           flight_entry[flight_head] - 1, expected, got,
                           result_fields(expected, got)));
        checked++;
        flight_head++;
      end
    end else if (flight_head != flight_tail && cycle - flight_cycle[flight_head] > LATENCY) begin
      report($sformatf("pair %0d: no result %0d cycles after it was presented",
                       flight_entry[flight_head] - 1, LATENCY));
      flight_head++;
    end
  end

  // ==========================================================================
  // Pair driver
  // ==========================================================================
  task automatic idle_pair();
    pair_in_valid    = 1'b0;
    pair_in_tag      = 4'(next_random());
    pair_in_index    = 6'(next_random());
    pair_in_electron = {next_random(), next_random(), next_random(), next_random()};
    pair_in_positron = {next_random(), next_random(), next_random(), next_random()};
  endtask

  task automatic drive_pair(input int entry);
    pair_in_valid    = 1'b1;
    pair_in_tag      = pairs[entry][265:262];
    pair_in_index    = pairs[entry][261:256];
    pair_in_electron = pairs[entry][255:128];
    pair_in_positron = pairs[entry][127:0];
    driven_entry     = entry;
    @(drive_point);
  endtask

  task automatic apply_reset(input int length);
    idle_pair();
    rst_n = 1'b0;
    repeat (length) @(drive_point);
    rst_n = 1'b1;
    repeat (FIRST_PAIR) @(drive_point);
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================
  initial begin : stimulus
    bit loaded;
    int reset_at;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9e3779b9 ^ (seed * 32'h85ebca6b);
    if (random_state == 0)
      random_state = 1;
    if (test_name == "reset")
      case_name = "random";
    else
      case_name = test_name;
    void'($value$plusargs("case=%s", case_name));
    case_dir = {"tests/cases/tile_", case_name};

    loaded = 1'b1;
    foreach (pairs[i])   pairs[i]   = '1;
    foreach (results[i]) results[i] = '1;
    foreach (cuts[i])    cuts[i]    = '1;
    if (test_name != "random" && test_name != "gaps" && test_name != "reset") begin
      report($sformatf("unknown test %s", test_name));
      loaded = 1'b0;
    end else if (!readable({case_dir, "/cfg.hex"}) || !readable({case_dir, "/pairs.hex"}) ||
                 !readable({case_dir, "/result.hex"})) begin
      report($sformatf("case files missing in %s", case_dir));
      loaded = 1'b0;
    end else begin
      $readmemh({case_dir, "/cfg.hex"},    cuts);
      $readmemh({case_dir, "/pairs.hex"},  pairs);
      $readmemh({case_dir, "/result.hex"}, results);
      pair_count = int'(pairs[0][31:0]);
      if (cuts[0] !== 20'd3 || $isunknown(cuts[1]) || $isunknown(cuts[2]) ||
          $isunknown(cuts[3])) begin
        report("cfg.hex does not hold three cuts");
        loaded = 1'b0;
      end
      if ($isunknown(pairs[0]) || pairs[0][267:32] != 0 || pair_count < 1 ||
          pair_count >= PAIR_DEPTH - 1) begin
        report("pairs.hex has no valid entry count");
        loaded = 1'b0;
      end else if ($isunknown(results[0]) || results[0] != 116'(pair_count)) begin
        report("result.hex and pairs.hex differ in entry count");
        loaded = 1'b0;
      end else begin
        for (int i = 1; i <= pair_count; i++)
          if ($isunknown(pairs[i]) || pairs[i] === '1 || $isunknown(results[i]) ||
              results[i][115:114] != 2'b00) begin
            report($sformatf("entry %0d of pairs.hex or result.hex is not valid", i));
            loaded = 1'b0;
            break;
          end
        if (pairs[pair_count + 1] !== '1 || results[pair_count + 1] !== '1) begin
          report("a case file holds more entries than its count");
          loaded = 1'b0;
        end
      end
    end

    if (!loaded) begin
      finish_run();
    end else begin
      $display("case %s: %0d pairs, cuts 0x%05h 0x%05h 0x%05h, test %s, seed %0d", case_dir,
               pair_count, cuts[1], cuts[2], cuts[3], test_name, seed);
      cfg_res_cut   = cuts[1];
      cfg_agree_cut = cuts[2];
      cfg_angle_cut = cuts[3];

      // Power-on reset, then the first pair as early as allowed
      apply_reset(INIT_RESET);

      reset_at = test_name == "reset" ? pair_count / 3 + next_random() % (pair_count / 3 + 1)
                                      : pair_count + 1;
      for (int i = 1; i <= pair_count; i++) begin
        if (i == reset_at) begin
          int length;
          length = 1 + next_random() % 4;
          $display("reset for %0d cycles before pair %0d", length, i - 1);
          apply_reset(length);
        end
        if (test_name == "gaps") begin
          if (next_random() % 16 == 0) begin
            idle_pair();
            repeat (LATENCY + 1 + next_random() % 24) @(drive_point);
          end else begin
            while (next_random() % 4 == 0) begin
              idle_pair();
              @(drive_point);
            end
          end
        end
        drive_pair(i);
      end
      idle_pair();

      repeat (LATENCY + TAIL_CYCLES) @(drive_point);
      if (flight_head != flight_tail)
        report($sformatf("%0d results missing at the end", flight_tail - flight_head));
      if (test_name == "reset")
        $display("reset discarded %0d pairs in flight, %0d results checked", discarded, checked);
      else if (checked != pair_count)
        report($sformatf("%0d of %0d results checked", checked, pair_count));
      finish_run();
    end
  end

endmodule
