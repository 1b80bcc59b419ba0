// ============================================================================
// icarus_x.sv   Four-state reset check of the top level
// ============================================================================
`timescale 1ns/1ps

module icarus_x;

  // ==========================================================================
  // Settings
  // ==========================================================================
  localparam real PERIOD_NS   = 7.3;
  localparam int  RESET_LOW   = 10;
  localparam int  IDLE_CYCLES = 50;
  localparam int  WAIT_LIMIT  = 2000;
  localparam int  PRINT_LIMIT = 6;

  // Words due for the event and the read below. The four tracks meet at the
  // converter (z = -1 layer) with no residual, so the pair passes.
  localparam logic [63:0] PRIMITIVE = 64'h4000_014f_c000_0007;
  localparam logic [63:0] READBACK  = 64'h8003_0000_0000_0032;

  // The reset pin is registered inside the block, so the outputs are checked
  // from RESET_LAG samples after rst_n is first seen low.
  localparam int  RESET_LAG   = 4;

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

  // ==========================================================================
  // Clock and phases
  // ==========================================================================
  int   cycle = 0;
  bit   done  = 1'b0;
  event drive_point;
  event sample_point;

  initial begin
    #(PERIOD_NS * 0.5);
    while (!done) begin
      clk = 1'b1;
      cycle++;
      #(PERIOD_NS * 0.1);
      -> drive_point;
      #(PERIOD_NS * 0.4);
      clk = 1'b0;
      #(PERIOD_NS * 0.4);
      -> sample_point;
      #(PERIOD_NS * 0.1);
    end
  end

  // ==========================================================================
  // Output checks
  // ==========================================================================
  int errors     = 0;
  int low_count  = 0;
  bit armed      = 1'b0;
  int primitives = 0;
  int readbacks  = 0;

  task automatic report(input string text);
    errors++;
    if (errors <= PRINT_LIMIT)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  always @(sample_point) begin
    low_count = rst_n ? 0 : low_count + 1;
    if (low_count > RESET_LAG)
      armed = 1'b1;
    if (armed && !done) begin
      if ($isunknown(hit_in_ready))
        report($sformatf("hit_in_ready is %b", hit_in_ready));
      if ($isunknown(trig_out_valid))
        report($sformatf("trig_out_valid is %b", trig_out_valid));
      if (trig_out_valid === 1'b1) begin
        if ($isunknown(trig_out_data))
          report($sformatf("trig_out_data is %h while valid", trig_out_data));
        else if (trig_out_ready) begin
          $display("cycle %0d: output word 0x%016h", cycle, trig_out_data);
          if (trig_out_data[63])
            readbacks++;
          else
            primitives++;
          if (trig_out_data !== (trig_out_data[63] ? READBACK : PRIMITIVE))
            report($sformatf("output word 0x%016h, expected 0x%016h", trig_out_data,
                             trig_out_data[63] ? READBACK : PRIMITIVE));
        end
      end
    end
  end

  // ==========================================================================
  // Input words
  // ==========================================================================
  function automatic logic [31:0] control(input int opcode, input logic [25:0] operand);
    return {2'b11, 4'(opcode), operand};
  endfunction

  // Hit word: kind, layer, projection, strip, raw energy, time
  function automatic logic [31:0] hit(input bit last, input int layer, input int projection,
                                      input int strip, input int energy);
    return {last ? 2'b10 : 2'b01, 2'(layer), 1'(projection), 12'(strip), 10'(energy), 5'd4};
  endfunction

  function automatic logic [7:0] table_address(input int layer, input int projection,
                                               input int strip);
    return {1'(projection), 2'(layer), 1'(strip >> 11), 4'(strip >> 7)};
  endfunction

  logic [31:0] words [0:255];
  int          word_count = 0;

  task automatic add_word(input logic [31:0] word);
    words[word_count] = word;
    word_count++;
  endtask

  task automatic send_words();
    int taken;
    for (int i = 0; i < word_count; i += 2) begin
      hit_in_valid = 1'b1;
      hit_in_data  = {i + 1 < word_count ? words[i + 1] : 32'h0, words[i]};
      taken        = 0;
      while (!taken) begin
        @(sample_point);
        taken = hit_in_ready === 1'b1;
        if (cycle > WAIT_LIMIT * 4) begin
          report("input stalled");
          taken = 1;
        end
        @(drive_point);
      end
    end
    hit_in_valid = 1'b0;
    hit_in_data  = '0;
    word_count   = 0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================
  // Track positions per layer: electron x, electron y, positron x, positron y
  // in strips from the centre. Every track points back to the converter.
  int step [0:3] = '{-10, -5, 10, 6};

  initial begin : run
    int strip;
    int arm_step;
    int waited;

    repeat (RESET_LOW) @(drive_point);
    rst_n = 1'b1;
    repeat (IDLE_CYCLES) @(drive_point);

    // Configuration: unit tables for the event's sensors, seed threshold
    for (int track = 0; track < 4; track++)
      for (int layer = 0; layer < 4; layer++) begin
        strip = 2048 + step[track] * (layer + 1);
        add_word(control(4, 26'h0));
        add_word(control(4, 26'h0));
        add_word(control(5, {1'b0, 1'b0, table_address(layer, track % 2, strip), 16'h0000}));
        add_word(control(5, {1'b1, 1'b0, table_address(layer, track % 2, strip), 16'h1000}));
      end
    add_word(control(2, {6'h03, 20'd50}));
    send_words();

    // One event of sixteen hits
    for (int track = 0; track < 4; track++)
      for (int layer = 0; layer < 4; layer++) begin
        strip = 2048 + step[track] * (layer + 1);
        add_word(hit(track == 3 && layer == 3, layer, track % 2, strip, layer == 0 ? 200 : 40));
      end
    send_words();

    // Read back the seed threshold
    add_word(control(3, {6'h03, 20'd0}));
    send_words();

    waited = 0;
    while (waited < WAIT_LIMIT && (primitives < 1 || readbacks < 1)) begin
      @(sample_point);
      waited++;
    end
    repeat (20) @(sample_point);

    if (primitives != 1)
      report($sformatf("%0d primitives seen, one expected", primitives));
    if (readbacks != 1)
      report($sformatf("%0d read-backs seen, one expected", readbacks));
    done = 1'b1;
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL: %0d errors", errors);
  end

endmodule
