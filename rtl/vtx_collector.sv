// ============================================================================
// vtx_collector.sv   Best vertex, direction and trigger packed_word
// ============================================================================

module vtx_collector #(
  // Cycles from the descriptor to the close. With six tiles and no
  // registers added between the blocks, the last result reaches the
  // accumulator 20 cycles after the descriptor. Three more are spent in the
  // input registers of the result stages and of the merge, and four are
  // left for repeater registers on the chains.
  parameter int CLOSE_DELAY = 27
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        desc_valid,
  input  logic [7:0]  desc_number,
  input  logic [19:0] desc_energy_e,
  input  logic [19:0] desc_energy_p,
  input  logic [6:0]  desc_pairs,

  input  logic        chain0_valid,
  input  logic [3:0]  chain0_tag,
  input  logic [5:0]  chain0_index,
  input  logic [19:0] chain0_residual,
  input  logic [18:0] chain0_z,
  input  logic [63:0] chain0_slope,

  input  logic        chain1_valid,
  input  logic [3:0]  chain1_tag,
  input  logic [5:0]  chain1_index,
  input  logic [19:0] chain1_residual,
  input  logic [18:0] chain1_z,
  input  logic [63:0] chain1_slope,

  output logic        prim_valid,
  input  logic        prim_ready,
  output logic [63:0] prim_data,

  output logic        coll_free,
  output logic        busy
);

  // ==========================================================================
  // Column merge
  // ==========================================================================

  logic        merge_valid;
  logic [3:0]  merge_tag;
  logic [5:0]  merge_index;
  logic [19:0] merge_residual;
  logic [18:0] merge_z;
  logic [63:0] merge_slope;

  vtx_result_stage u_merge (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .up_valid      (chain0_valid),
    .up_tag        (chain0_tag),
    .up_index      (chain0_index),
    .up_residual   (chain0_residual),
    .up_z          (chain0_z),
    .up_slope      (chain0_slope),
    .tile_valid    (chain1_valid),
    .tile_tag      (chain1_tag),
    .tile_index    (chain1_index),
    .tile_pass     (1'b1),
    .tile_residual (chain1_residual),
    .tile_z        (chain1_z),
    .tile_slope    (chain1_slope),
    .out_valid     (merge_valid),
    .out_tag       (merge_tag),
    .out_index     (merge_index),
    .out_residual  (merge_residual),
    .out_z         (merge_z),
    .out_slope     (merge_slope)
  );

  // ==========================================================================
  // Accumulators
  // ==========================================================================

  // Event n uses accumulator n mod 2. An accumulator is free (and takes
  // early results of its next event) until its descriptor arrives, closes
  // CLOSE_DELAY cycles later, and is freed when its packed_word is packed.
  localparam logic [1:0] FREE    = 2'd0;
  localparam logic [1:0] CLOSING = 2'd1;
  localparam logic [1:0] CLOSED  = 2'd2;

  logic [1:0]  acc_state [2];
  logic [4:0]  acc_timer [2];
  logic [1:0]  acc_found;
  logic [5:0]  acc_index [2];
  logic [18:0] acc_z [2];
  logic [63:0] acc_slope [2];
  logic [7:0]  acc_number [2];
  logic [19:0] acc_energy_e [2];
  logic [19:0] acc_energy_p [2];
  logic [1:0]  acc_release;
  logic        next_acc;
  logic        control_clk;

  for (genvar k = 0; k < 2; k++) begin : g_acc
    logic        update;
    logic        open;
    logic        result_clk;
    logic        info_clk;
    logic [5:0]  index_q;
    logic [19:0] residual_q;
    logic [18:0] z_q;
    logic [63:0] slope_q;
    logic [7:0]  number_q;
    logic [19:0] energy_e_q;
    logic [19:0] energy_p_q;

    assign open   = desc_valid && (desc_number[0] == k);
    assign update = merge_valid
                 && (merge_tag[0] == k)
                 && (acc_state[k] != CLOSED)
                 && (!acc_found[k] || ({merge_residual, merge_index} < {residual_q, index_q}));

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        acc_state[k] <= FREE;
        acc_timer[k] <= 5'd0;
        acc_found[k] <= 1'b0;
      end else begin
        if (acc_release[k]) begin
          acc_found[k] <= 1'b0;
        end else if (update) begin
          acc_found[k] <= 1'b1;
        end
        case (acc_state[k])
          FREE: begin
            if (open) begin
              acc_state[k] <= CLOSING;
              acc_timer[k] <= 5'(CLOSE_DELAY - 1);
            end
          end
          CLOSING: begin
            acc_timer[k] <= acc_timer[k] - 5'd1;
            if (acc_timer[k] == 5'd0) begin
              acc_state[k] <= CLOSED;
            end
          end
          default: begin
            if (acc_release[k]) begin
              acc_state[k] <= FREE;
            end
          end
        endcase
      end
    end

    vtx_clock_gate u_result_gate (
      .clk       (clk),
      .enable    (update),
      .scan_en   (scan_en),
      .gated_clk (result_clk)
    );

    always_ff @(posedge result_clk) begin
      index_q    <= merge_index;
      residual_q <= merge_residual;
      z_q        <= merge_z;
      slope_q    <= merge_slope;
    end

    vtx_clock_gate u_info_gate (
      .clk       (clk),
      .enable    (open),
      .scan_en   (scan_en),
      .gated_clk (info_clk)
    );

    always_ff @(posedge info_clk) begin
      number_q   <= desc_number;
      energy_e_q <= desc_energy_e;
      energy_p_q <= desc_energy_p;
    end

    assign acc_index[k]    = index_q;
    assign acc_z[k]        = z_q;
    assign acc_slope[k]    = slope_q;
    assign acc_number[k]   = number_q;
    assign acc_energy_e[k] = energy_e_q;
    assign acc_energy_p[k] = energy_p_q;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_acc <= 1'b0;
    end else if (desc_valid) begin
      next_acc <= ~next_acc;
    end
  end

  assign coll_free = (acc_state[next_acc] == FREE);

  // ==========================================================================
  // Direction engine
  // ==========================================================================

  // num = W_e * u_e + W_p * u_p is built MSB first over the 16 weight bits,
  // both projections at once. The shared divider then brings down two
  // quotient bits a cycle, x first. |num| <= (W_e + W_p) * 2^15, so the
  // upper half of |num| is already below the divisor and 16 quotient bits
  // are enough.
  typedef enum logic [2:0] {
    E_IDLE,
    E_MUL,
    E_SETUP,
    E_DIV,
    E_STORE,
    E_PACK
  } engine_t;

  engine_t            engine;
  // engine_acc selects the accumulator that the engine works on. Two
  // copies of it, toggled alike, drive the multiplier operands' selects
  // and the primitive fields' selects, so that no one register drives
  // every accumulator select.
  logic               engine_acc;
  logic               engine_acc_math;
  logic               engine_acc_pack;
  logic [3:0]         engine_step;
  logic               engine_y;
  logic               engine_start;
  logic               engine_found;
  logic               packed_out;
  logic               math_clk;
  logic               math_enable;
  logic [15:0]        weight_e;
  logic [15:0]        weight_p;
  logic signed [33:0] num_x;
  logic signed [33:0] num_y;
  logic [16:0]        divisor;
  logic [18:0]        divisor_three;
  logic [16:0]        remainder;
  logic [15:0]        dividend;
  logic [15:0]        quotient;
  logic               negative;
  logic               zero_divisor;
  logic signed [15:0] dir_x;
  logic signed [15:0] dir_y;

  logic signed [15:0] u_ex;
  logic signed [15:0] u_ey;
  logic signed [15:0] u_px;
  logic signed [15:0] u_py;
  logic [15:0]        start_weight_e;
  logic [15:0]        start_weight_p;

  assign u_ex           = acc_slope[engine_acc_math][15:0];
  assign u_ey           = acc_slope[engine_acc_math][31:16];
  assign u_px           = acc_slope[engine_acc_math][47:32];
  assign u_py           = acc_slope[engine_acc_math][63:48];
  assign start_weight_e = acc_energy_e[engine_acc_math][19:4];
  assign start_weight_p = acc_energy_p[engine_acc_math][19:4];
  assign engine_found   = acc_found[engine_acc];

  assign engine_start = (engine == E_IDLE) && (acc_state[engine_acc] == CLOSED);
  assign packed_out   = (engine == E_PACK) && (!prim_valid || prim_ready);

  always_comb begin
    acc_release = 2'b00;
    acc_release[engine_acc] = packed_out;
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      engine      <= E_IDLE;
      engine_acc  <= 1'b0;
      engine_acc_math <= 1'b0;
      engine_acc_pack <= 1'b0;
      engine_step <= 4'd0;
      engine_y    <= 1'b0;
    end else begin
      case (engine)
        E_IDLE: begin
          engine_step <= 4'd0;
          engine_y    <= 1'b0;
          if (engine_start) begin
            if (engine_found) begin
              engine <= E_MUL;
            end else begin
              engine <= E_PACK;
            end
          end
        end
        E_MUL: begin
          engine_step <= engine_step + 4'd1;
          if (engine_step == 4'd15) begin
            engine <= E_SETUP;
          end
        end
        E_SETUP: begin
          engine_step <= 4'd0;
          engine      <= E_DIV;
        end
        E_DIV: begin
          engine_step <= engine_step + 4'd1;
          if (engine_step == 4'd7) begin
            engine <= E_STORE;
          end
        end
        E_STORE: begin
          engine_y <= 1'b1;
          if (engine_y) begin
            engine <= E_PACK;
          end else begin
            engine <= E_SETUP;
          end
        end
        E_PACK: begin
          if (packed_out) begin
            engine     <= E_IDLE;
            engine_acc <= ~engine_acc;
            engine_acc_math <= ~engine_acc_math;
            engine_acc_pack <= ~engine_acc_pack;
          end
        end
        default: begin
          engine <= E_IDLE;
        end
      endcase
    end
  end

  // Divider step
  logic [18:0] trial;
  logic [19:0] less_one;
  logic [19:0] less_two;
  logic [19:0] less_three;
  logic [16:0] rest;
  logic        bit_1;
  logic        bit_2;
  logic signed [33:0] setup_num;
  logic [33:0]        setup_mag;
  logic signed [15:0] signed_quotient;

  // Two quotient bits a cycle as one radix-4 step: the three trial
  // subtractions run side by side instead of two restoring steps in series.
  always_comb begin
    trial      = {remainder[16:0], dividend[15:14]};
    less_one   = {1'b0, trial} - {3'b000, divisor};
    less_two   = {1'b0, trial} - {2'b00, divisor, 1'b0};
    less_three = {1'b0, trial} - {1'b0, divisor_three};
    if (!less_three[19]) begin
      {bit_1, bit_2} = 2'd3;
      rest           = less_three[16:0];
    end else if (!less_two[19]) begin
      {bit_1, bit_2} = 2'd2;
      rest           = less_two[16:0];
    end else if (!less_one[19]) begin
      {bit_1, bit_2} = 2'd1;
      rest           = less_one[16:0];
    end else begin
      {bit_1, bit_2} = 2'd0;
      rest           = trial[16:0];
    end
  end

  // The numerator of the pass in hand is always num_x: the x pass's store
  // moves num_y into it, so that no select stands before the magnitude.
  assign setup_num = num_x;

  // Magnitude without a carry chain: a negative number's bit is inverted
  // wherever a lower bit is set (two's complement negation).
  logic [33:0] set_below;

  always_comb begin
    set_below[0] = 1'b0;
    for (int i = 1; i < 34; i++) begin
      set_below[i] = set_below[i-1] || setup_num[i-1];
    end
    setup_mag = setup_num ^ ({34{setup_num[33]}} & set_below);
  end

  // A zero divisor gives a zero direction. The test is registered at setup
  // to keep it off the path from the quotient.
  always_comb begin
    if (zero_divisor) begin
      signed_quotient = 16'sd0;
    end else if (negative) begin
      signed_quotient = 16'(-quotient);
    end else begin
      signed_quotient = 16'(quotient);
    end
  end

  assign math_enable = engine_start || (engine == E_MUL) || (engine == E_SETUP)
                    || (engine == E_DIV) || (engine == E_STORE);

  vtx_clock_gate u_math_gate (
    .clk       (clk),
    .enable    (math_enable),
    .scan_en   (scan_en),
    .gated_clk (math_clk)
  );

  always_ff @(posedge math_clk) begin
    case (engine)
      E_IDLE: begin
        weight_e <= start_weight_e;
        weight_p <= start_weight_p;
        divisor  <= {1'b0, start_weight_e} + {1'b0, start_weight_p};
        num_x    <= 34'sd0;
        num_y    <= 34'sd0;
        dir_x    <= 16'sd0;
        dir_y    <= 16'sd0;
      end
      E_MUL: begin
        num_x    <= (num_x <<< 1)
                  + (weight_e[15] ? 34'(u_ex) : 34'sd0)
                  + (weight_p[15] ? 34'(u_px) : 34'sd0);
        num_y    <= (num_y <<< 1)
                  + (weight_e[15] ? 34'(u_ey) : 34'sd0)
                  + (weight_p[15] ? 34'(u_py) : 34'sd0);
        weight_e <= weight_e << 1;
        weight_p <= weight_p << 1;
      end
      E_SETUP: begin
        negative     <= setup_num[33];
        zero_divisor <= (divisor == 17'd0);
        divisor_three <= {2'b00, divisor} + {1'b0, divisor, 1'b0};
        remainder    <= {1'b0, setup_mag[31:16]};
        dividend     <= setup_mag[15:0];
        quotient     <= 16'd0;
      end
      E_DIV: begin
        remainder <= rest;
        dividend  <= dividend << 2;
        quotient  <= {quotient[13:0], bit_1, bit_2};
      end
      E_STORE: begin
        if (engine_y) begin
          dir_y <= signed_quotient;
        end else begin
          dir_x <= signed_quotient;
          num_x <= num_y;
        end
      end
      default: begin
      end
    endcase
  end

  // ==========================================================================
  // Primitive
  // ==========================================================================

  logic [20:0]        energy_sum;
  logic [11:0]        energy_field;
  logic signed [14:0] z_shifted;
  logic [11:0]        z_field;
  logic signed [15:0] dir_x_shifted;
  logic signed [15:0] dir_y_shifted;
  logic [63:0]        packed_word;

  assign energy_sum   = {1'b0, acc_energy_e[engine_acc_pack]} + {1'b0, acc_energy_p[engine_acc_pack]};
  assign energy_field = (energy_sum[20:18] != 3'd0) ? 12'hFFF : energy_sum[17:6];

  assign z_shifted = 15'(signed'(acc_z[engine_acc_pack]) >>> 4);

  always_comb begin
    if (z_shifted > 15'sd2047) begin
      z_field = 12'h7FF;
    end else if (z_shifted < -15'sd2048) begin
      z_field = 12'h800;
    end else begin
      z_field = z_shifted[11:0];
    end
  end

  // A direction is a weighted mean of 16-bit slopes, so the shifted value
  // always fits in 12 bits and needs no clamp.
  assign dir_x_shifted = dir_x >>> 4;
  assign dir_y_shifted = dir_y >>> 4;

  always_comb begin
    packed_word        = 64'd0;
    packed_word[55:48] = acc_number[engine_acc_pack];
    packed_word[47:36] = energy_field;
    if (engine_found) begin
      packed_word[62]    = 1'b1;
      packed_word[61:56] = acc_index[engine_acc_pack];
      packed_word[35:24] = z_field;
      packed_word[23:12] = dir_x_shifted[11:0];
      packed_word[11:0]  = dir_y_shifted[11:0];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      prim_valid <= 1'b0;
    end else if (packed_out) begin
      prim_valid <= 1'b1;
    end else if (prim_ready) begin
      prim_valid <= 1'b0;
    end
  end

  logic prim_clk;

  vtx_clock_gate u_prim_gate (
    .clk       (clk),
    .enable    (packed_out),
    .scan_en   (scan_en),
    .gated_clk (prim_clk)
  );

  always_ff @(posedge prim_clk) begin
    prim_data <= packed_word;
  end

  assign busy = (acc_state[0] != FREE) || (acc_state[1] != FREE) || (engine != E_IDLE) || prim_valid;

  // ==========================================================================
  // Control clock
  // ==========================================================================

  // Accumulator, engine and output flags stand still with both accumulators
  // free, the engine idle and cleared, and no descriptor or result arriving.
  vtx_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || desc_valid || merge_valid || (acc_state[0] != FREE) || (acc_state[1] != FREE)
                || (engine != E_IDLE) || (engine_step != 4'd0) || engine_y || prim_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

endmodule
