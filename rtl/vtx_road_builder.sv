// ============================================================================
// vtx_road_builder.sv   Seed pairing, road matching and candidates
// ============================================================================

module vtx_road_builder (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic [1:0]    region_full,
  input  logic [15:0]   rec_number,
  input  logic [39:0]   rec_energy_e,
  input  logic [39:0]   rec_energy_p,
  input  logic [31:0]   rec_seed_count,
  input  logic [1023:0] rec_seed_pos,
  input  logic [639:0]  rec_seed_energy,
  input  logic [127:0]  rec_hit_count,
  output logic          release_valid,
  output logic          release_region,

  output logic [7:0]    rd_req,
  output logic [63:0]   rd_addr,
  input  logic [7:0]    rd_grant,
  input  logic [7:0]    rd_valid,
  input  logic [255:0]  rd_data,

  input  logic [15:0]   cfg_conv_x,
  input  logic [15:0]   cfg_conv_y,
  input  logic [15:0]   cfg_road_window,

  output logic          ev_valid,
  input  logic          ev_ready,
  output logic          ev_beat,
  output logic [2:0]    ev_road,
  output logic [7:0]    ev_number,
  output logic [19:0]   ev_energy_e,
  output logic [19:0]   ev_energy_p,
  output logic [7:0]    ev_e_valid,
  output logic [127:0]  ev_e_pos,
  output logic [7:0]    ev_p_valid,
  output logic [127:0]  ev_p_pos,
  output logic          busy
);

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    PAIR,
    READ,
    DRAIN,
    FORM
  } state_t;

  state_t     state;
  logic [2:0] step;
  logic       region;
  // Copies of region, toggled alike, for the read selects and for each
  // arm's and projection's seed selects, so that no one register drives
  // every record select
  logic       region_read;
  logic       region_seed [2][2];
  logic       start;
  logic       clear;
  logic       reads_open;
  logic       reads_done;
  logic       reads_quiet;
  logic       handing;
  logic       offer;
  logic       take_q;
  logic       edge_busy;
  logic [2:0] beat;
  logic [7:0] hit_count [8];
  logic [7:0] read_count [8];
  logic [2:0] in_flight [8];
  logic       pair_a_valid;
  logic       pair_b_valid;
  logic       pair_c_valid;
  logic       pair_d_valid;
  logic [7:0] edge_valid;
  logic [7:0] hit_valid;
  logic       control_clk;
  logic       read_clk;

  always_comb begin
    for (int lp = 0; lp < 8; lp++) begin
      hit_count[lp] = region_read ? rec_hit_count[8 * (8 + lp) +: 8] : rec_hit_count[8 * lp +: 8];
    end
  end

  // The next event pairs its seeds while the previous one is handed off.
  // Its last pairing step waits for the hand-off to end, because that step
  // clears the match registers and opens the reads.
  assign start       = (state == IDLE) && region_full[region];
  assign reads_open  = (state == PAIR) && (step == 3'd7) && !offer && !handing;
  assign clear       = reads_open;
  assign reads_done  = (state == READ) && (rd_req == 8'd0);
  assign reads_quiet = (state == DRAIN) && !edge_busy && (in_flight[0] == 3'd0) && (in_flight[1] == 3'd0)
                    && (in_flight[2] == 3'd0) && (in_flight[3] == 3'd0)
                    && (in_flight[4] == 3'd0) && (in_flight[5] == 3'd0)
                    && (in_flight[6] == 3'd0) && (in_flight[7] == 3'd0);

  // Control clock
  // The sequencer, hand-off, pairing valid and candidate flags are all
  // still while the block is idle with step 0 and nothing is offered.
  vtx_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || (state != IDLE) || (step != 3'd0) || (region_full != 2'b00) || release_valid
                || offer || take_q || ev_ready || handing || ev_beat
                || pair_a_valid || pair_b_valid || pair_c_valid || pair_d_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      state          <= IDLE;
      step           <= 3'd0;
      region         <= 1'b0;
      region_read    <= 1'b0;
      for (int a = 0; a < 2; a++) begin
        for (int q = 0; q < 2; q++) begin
          region_seed[a][q] <= 1'b0;
        end
      end
      release_valid  <= 1'b0;
      release_region <= 1'b0;
    end else begin
      release_valid <= 1'b0;
      case (state)
        IDLE: begin
          step <= 3'd0;
          if (start) begin
            state <= PAIR;
          end
        end
        PAIR: begin
          if (step != 3'd7) begin
            step <= step + 3'd1;
          end else if (reads_open) begin
            state <= READ;
          end
        end
        READ: begin
          if (reads_done) begin
            state          <= DRAIN;
            release_valid  <= 1'b1;
            release_region <= region;
          end
        end
        DRAIN: begin
          if (reads_quiet) begin
            state <= FORM;
          end
        end
        FORM: begin
          state  <= IDLE;
          region      <= ~region;
          region_read <= ~region_read;
          for (int a = 0; a < 2; a++) begin
            for (int q = 0; q < 2; q++) begin
              region_seed[a][q] <= ~region_seed[a][q];
            end
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Hand-off, one road of each arm a cycle
  // The event is offered, and its eight beats leave the output registers
  // once the take pulse of the feeder has come back.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer   <= 1'b0;
      take_q  <= 1'b0;
      handing <= 1'b0;
      beat    <= 3'd0;
      ev_beat <= 1'b0;
    end else begin
      take_q  <= ev_ready;
      ev_beat <= handing;
      if (state == FORM) begin
        offer <= 1'b1;
      end else if (take_q) begin
        offer <= 1'b0;
      end
      if (offer && take_q) begin
        handing <= 1'b1;
        beat    <= 3'd0;
      end else if (handing) begin
        beat <= beat + 3'd1;
        if (beat == 3'd7) begin
          handing <= 1'b0;
        end
      end
    end
  end

  assign ev_valid = offer;
  assign busy     = (state != IDLE) || offer || handing || ev_beat || region_full[region];

  // ==========================================================================
  // Event information
  // ==========================================================================

  logic        info_clk;
  logic        out_clk;
  logic [7:0]  info_number;
  logic [19:0] info_energy_e;
  logic [19:0] info_energy_p;

  vtx_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_number   <= region ? rec_number[15:8] : rec_number[7:0];
    info_energy_e <= region ? rec_energy_e[39:20] : rec_energy_e[19:0];
    info_energy_p <= region ? rec_energy_p[39:20] : rec_energy_p[19:0];
  end

  vtx_clock_gate u_out_gate (
    .clk       (clk),
    .enable    (state == FORM),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    ev_number   <= info_number;
    ev_energy_e <= info_energy_e;
    ev_energy_p <= info_energy_p;
  end

  // ==========================================================================
  // Hit buffer reads
  // ==========================================================================

  // Read clock
  // Requests, counts, returns, hit flags and match flags only move while
  // a lane has a read, a return or a hit in progress, or as the reads open.
  vtx_clock_gate u_read_gate (
    .clk       (clk),
    .enable    (!rst_n || clear || (rd_req != 8'd0) || (rd_valid != 8'd0) || edge_busy || (hit_valid != 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  for (genvar lp = 0; lp < 8; lp++) begin : g_read
    logic [7:0] next_count;

    assign next_count = read_count[lp] + 8'd1;
    assign rd_addr[8 * lp +: 8] = {region_read, read_count[lp][6:0]};

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        rd_req[lp] <= 1'b0;
        read_count[lp] <= 8'd0;
      end else if (reads_open) begin
        rd_req[lp] <= (hit_count[lp] != 8'd0);
        read_count[lp] <= 8'd0;
      end else if (rd_req[lp] && rd_grant[lp]) begin
        rd_req[lp] <= (next_count < hit_count[lp]);
        read_count[lp] <= next_count;
      end
    end

    // Reads granted but not yet returned
    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        in_flight[lp] <= 3'd0;
      end else if ((rd_req[lp] && rd_grant[lp]) && !rd_valid[lp]) begin
        in_flight[lp] <= in_flight[lp] + 3'd1;
      end else if (!(rd_req[lp] && rd_grant[lp]) && rd_valid[lp]) begin
        in_flight[lp] <= in_flight[lp] - 3'd1;
      end
    end
  end

  // ==========================================================================
  // Seed pairing
  // ==========================================================================

  // Seeds of the current region
  logic [3:0]  seed_count [2][2];
  logic [15:0] seed_pos [2][2][8];
  logic [9:0]  seed_energy [2][2][8];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int q = 0; q < 2; q++) begin
        seed_count[a][q] = region_seed[a][q] ? rec_seed_count[4 * (4 + 2 * a + q) +: 4]
                                  : rec_seed_count[4 * (2 * a + q) +: 4];
        for (int i = 0; i < 8; i++) begin
          seed_pos[a][q][i]    = region_seed[a][q] ? rec_seed_pos[16 * (32 + 16 * a + 8 * q + i) +: 16]
                                        : rec_seed_pos[16 * (16 * a + 8 * q + i) +: 16];
          seed_energy[a][q][i] = region_seed[a][q] ? rec_seed_energy[10 * (32 + 16 * a + 8 * q + i) +: 10]
                                        : rec_seed_energy[10 * (16 * a + 8 * q + i) +: 10];
        end
      end
    end
  end

  // Stage A: energy gap from x seed number step to every y seed
  logic        pair_a_clk;
  logic [2:0]  pair_a_index;
  logic [1:0]  pair_a_exists;
  logic [15:0] pair_a_x [2];
  logic [10:0] pair_a_dist [2][8];

  vtx_clock_gate u_pair_a_gate (
    .clk       (clk),
    .enable    (state == PAIR),
    .scan_en   (scan_en),
    .gated_clk (pair_a_clk)
  );

  logic [1:0]  exists;
  logic [10:0] seed_gap [2][8];

  // The x seed's energy is selected a cycle ahead, for the step that comes
  // next, so that the gaps start from a register. A region's seeds stay
  // unchanged from the cycle that starts it until it is released.
  logic [2:0] step_next;
  logic [9:0] energy_x_q [2];

  always_comb begin
    if (state != PAIR) begin
      step_next = 3'd0;
    end else if (step != 3'd7) begin
      step_next = step + 3'd1;
    end else begin
      step_next = step;
    end
  end

  always_ff @(posedge control_clk) begin
    for (int a = 0; a < 2; a++) begin
      energy_x_q[a] <= seed_energy[a][0][step_next];
    end
  end

  // Both differences are formed side by side and the positive one is kept.
  always_comb begin
    for (int a = 0; a < 2; a++) begin
      logic [10:0] gap_xy;
      logic [10:0] gap_yx;
      exists[a] = ({1'b0, step} < seed_count[a][0]) && (seed_count[a][1] != 4'd0);
      for (int j = 0; j < 8; j++) begin
        gap_xy = {1'b0, energy_x_q[a]} - {1'b0, seed_energy[a][1][j]};
        gap_yx = {1'b0, seed_energy[a][1][j]} - {1'b0, energy_x_q[a]};
        if (j >= seed_count[a][1]) begin
          seed_gap[a][j] = 11'h400;
        end else if (gap_xy[10]) begin
          seed_gap[a][j] = gap_yx;
        end else begin
          seed_gap[a][j] = gap_xy;
        end
      end
    end
  end

  always_ff @(posedge pair_a_clk) begin
    pair_a_index  <= step;
    pair_a_exists <= exists;
    for (int a = 0; a < 2; a++) begin
      pair_a_x[a] <= seed_pos[a][0][step];
      for (int j = 0; j < 8; j++) begin
        pair_a_dist[a][j] <= seed_gap[a][j];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_a_valid <= 1'b0;
    end else begin
      pair_a_valid <= (state == PAIR);
    end
  end

  // Stage B: nearest y seed, first level of the tree
  logic        pair_b_clk;
  logic [2:0]  pair_b_index;
  logic [1:0]  pair_b_exists;
  logic [15:0] pair_b_x [2];
  logic [10:0] pair_b_dist [2][4];
  logic [15:0] pair_b_pos [2][4];
  logic [10:0] first_dist [2][4];
  logic [15:0] first_pos [2][4];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 4; n++) begin
        if (pair_a_dist[a][2 * n + 1] < pair_a_dist[a][2 * n]) begin
          first_dist[a][n] = pair_a_dist[a][2 * n + 1];
          first_pos[a][n]  = seed_pos[a][1][2 * n + 1];
        end else begin
          first_dist[a][n] = pair_a_dist[a][2 * n];
          first_pos[a][n]  = seed_pos[a][1][2 * n];
        end
      end
    end
  end

  vtx_clock_gate u_pair_b_gate (
    .clk       (clk),
    .enable    (pair_a_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_b_clk)
  );

  always_ff @(posedge pair_b_clk) begin
    pair_b_index  <= pair_a_index;
    pair_b_exists <= pair_a_exists;
    for (int a = 0; a < 2; a++) begin
      pair_b_x[a] <= pair_a_x[a];
      for (int n = 0; n < 4; n++) begin
        pair_b_dist[a][n] <= first_dist[a][n];
        pair_b_pos[a][n]  <= first_pos[a][n];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_b_valid <= 1'b0;
    end else begin
      pair_b_valid <= pair_a_valid;
    end
  end

  // Stage C: rest of the tree, lower index kept on a tie
  logic        pair_c_clk;
  logic [2:0]  pair_c_index;
  logic [1:0]  pair_c_exists;
  logic [15:0] pair_c_x [2];
  logic [15:0] pair_c_y [2];
  logic [10:0] tree_dist [2][7];
  logic [15:0] tree_pos [2][7];

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int n = 0; n < 4; n++) begin
        tree_dist[a][n] = pair_b_dist[a][n];
        tree_pos[a][n]  = pair_b_pos[a][n];
      end
      for (int n = 0; n < 3; n++) begin
        if (tree_dist[a][2 * n + 1] < tree_dist[a][2 * n]) begin
          tree_dist[a][4 + n] = tree_dist[a][2 * n + 1];
          tree_pos[a][4 + n]  = tree_pos[a][2 * n + 1];
        end else begin
          tree_dist[a][4 + n] = tree_dist[a][2 * n];
          tree_pos[a][4 + n]  = tree_pos[a][2 * n];
        end
      end
    end
  end

  vtx_clock_gate u_pair_c_gate (
    .clk       (clk),
    .enable    (pair_b_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_c_clk)
  );

  always_ff @(posedge pair_c_clk) begin
    pair_c_index  <= pair_b_index;
    pair_c_exists <= pair_b_exists;
    for (int a = 0; a < 2; a++) begin
      pair_c_x[a] <= pair_b_x[a];
      pair_c_y[a] <= tree_pos[a][6];
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_c_valid <= 1'b0;
    end else begin
      pair_c_valid <= pair_b_valid;
    end
  end

  // ==========================================================================
  // Configuration copies
  // ==========================================================================

  // The registers are copied when an event starts, one window per buffer
  // lane, because the source sits far away in the configuration block. The
  // values cannot change while an event is in the road builder. Each lane's
  // copy is a process of its own marked keep, since synthesis would
  // otherwise merge the equal registers into one that drives every lane.
  logic        config_clk;
  logic [15:0] conv_x;
  logic [15:0] conv_y;
  logic [15:0] road_window [8];

  vtx_clock_gate u_config_gate (
    .clk       (clk),
    .enable    (start),
    .scan_en   (scan_en),
    .gated_clk (config_clk)
  );

  always_ff @(posedge config_clk) begin
    conv_x <= cfg_conv_x;
    conv_y <= cfg_conv_y;
  end

  for (genvar lp = 0; lp < 8; lp++) begin : g_window
    logic [15:0] window_q;

    (* keep *)
    always_ff @(posedge config_clk) begin
      window_q <= cfg_road_window;
    end

    assign road_window[lp] = window_q;
  end

  // ==========================================================================
  // Road centres
  // ==========================================================================

  // Centres are clamped to 18 bits. A clamped centre lies more than 65535
  // from every aligned position, so it can never match.
  logic signed [17:0] new_centre [2][8];
  logic signed [17:0] centre [16][8];
  logic [15:0]        road_exists;

  always_comb begin
    for (int a = 0; a < 2; a++) begin
      for (int q = 0; q < 2; q++) begin
        logic signed [19:0] seed;
        logic signed [19:0] conv;
        logic signed [19:0] value;
        seed = (q != 0) ? 20'(signed'(pair_c_y[a])) : 20'(signed'(pair_c_x[a]));
        conv = (q != 0) ? 20'(signed'(conv_y)) : 20'(signed'(conv_x));
        for (int k = 0; k < 4; k++) begin
          case (k)
            0:       value = seed;
            1:       value = (seed <<< 1) - conv;
            2:       value = (seed <<< 1) + seed - (conv <<< 1);
            default: value = (seed <<< 2) - (conv <<< 1) - conv;
          endcase
          if (value > 20'sd131071) begin
            new_centre[a][2 * k + q] = 18'sd131071;
          end else if (value < -20'sd131072) begin
            new_centre[a][2 * k + q] = -18'sd131072;
          end else begin
            new_centre[a][2 * k + q] = value[17:0];
          end
        end
      end
    end
  end

  // Stage D: the centres are registered once before they are copied to
  // the road slots, which keeps the sums and their clamp apart from the
  // fanout to eight slots. The last pair's centres reach their slot at the
  // end of the fourth cycle after the reads open; a read granted in cycle
  // g returns in cycle g + 3 and meets the centres one cycle after that,
  // so no read granted after the reads open can meet a centre that is
  // still being written.
  logic               pair_d_clk;
  logic [2:0]         pair_d_index;
  logic [1:0]         pair_d_exists;
  logic signed [17:0] pair_d_centre [2][8];

  vtx_clock_gate u_pair_d_gate (
    .clk       (clk),
    .enable    (pair_c_valid),
    .scan_en   (scan_en),
    .gated_clk (pair_d_clk)
  );

  always_ff @(posedge pair_d_clk) begin
    pair_d_index  <= pair_c_index;
    pair_d_exists <= pair_c_exists;
    for (int a = 0; a < 2; a++) begin
      for (int lp = 0; lp < 8; lp++) begin
        pair_d_centre[a][lp] <= new_centre[a][lp];
      end
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      pair_d_valid <= 1'b0;
    end else begin
      pair_d_valid <= pair_c_valid;
    end
  end

  for (genvar i = 0; i < 8; i++) begin : g_centre
    logic               centre_clk;
    logic [1:0]         exists_q;
    logic signed [17:0] centre_q [2][8];

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (pair_d_valid && (pair_d_index == 3'(i))),
      .scan_en   (scan_en),
      .gated_clk (centre_clk)
    );

    always_ff @(posedge centre_clk) begin
      exists_q <= pair_d_exists;
      for (int a = 0; a < 2; a++) begin
        for (int lp = 0; lp < 8; lp++) begin
          centre_q[a][lp] <= pair_d_centre[a][lp];
        end
      end
    end

    always_comb begin
      for (int a = 0; a < 2; a++) begin
        road_exists[8 * a + i] = exists_q[a];
        for (int lp = 0; lp < 8; lp++) begin
          centre[8 * a + i][lp] = centre_q[a][lp];
        end
      end
    end
  end

  // ==========================================================================
  // Compare stage 1: distance to the eight roads of the hit's arm
  // ==========================================================================

  // Read data is registered as it arrives from the buffers. Bit 16 flags a
  // distance above 65535, which never lies inside the window.
  logic        hit_arm [8];
  logic [15:0] hit_pos [8];
  logic [16:0] hit_dist [8][8];

  assign edge_busy = (edge_valid != 8'd0);

  // Compare stage 1 never meets a centre that is written in the same cycle.
  always @(posedge clk) begin
    if (rst_n) begin
      assert (!(edge_busy && pair_d_valid));
    end
  end

  for (genvar lp = 0; lp < 8; lp++) begin : g_stage_1
    logic        edge_clk;
    logic        stage_clk;
    logic        arm [2];
    logic [15:0] position [2];
    logic [16:0] distance [8];
    logic        arm_q;
    logic [15:0] pos_q;
    // Packed, so that synthesis keeps each road's distance register under
    // its own index rather than reshaping the array as a memory.
    logic [7:0][16:0] dist_q;

    vtx_clock_gate u_edge_gate (
      .clk       (clk),
      .enable    (rd_valid[lp]),
      .scan_en   (scan_en),
      .gated_clk (edge_clk)
    );

    // Two copies of the read data, each feeding the subtractors of four
    // roads; kept apart from each other as the window copies are.
    for (genvar c = 0; c < 2; c++) begin : g_edge
      logic        arm_e;
      logic [15:0] position_e;

      (* keep *)
      always_ff @(posedge edge_clk) begin
        arm_e      <= rd_data[32 * lp + 16];
        position_e <= rd_data[32 * lp +: 16];
      end

      assign arm[c]      = arm_e;
      assign position[c] = position_e;
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        edge_valid[lp] <= 1'b0;
      end else begin
        edge_valid[lp] <= rd_valid[lp];
      end
    end

    // Both differences are formed at once to keep the negation off the path.
    always_comb begin
      for (int i = 0; i < 8; i++) begin
        logic signed [18:0] near;
        logic signed [18:0] above;
        logic signed [18:0] below;
        logic        [18:0] span;
        near  = 19'(arm[i / 4] ? centre[8 + i][lp] : centre[i][lp]);
        above = 19'(signed'(position[i / 4])) - near;
        below = near - 19'(signed'(position[i / 4]));
        span  = above[18] ? below : above;
        if (span[18:16] != 3'd0) begin
          distance[i] = 17'h10000;
        end else begin
          distance[i] = {1'b0, span[15:0]};
        end
      end
    end

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (edge_valid[lp]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
      arm_q <= arm[0];
      pos_q <= position[0];
      for (int i = 0; i < 8; i++) begin
        dist_q[i] <= distance[i];
      end
    end

    assign hit_arm[lp] = arm_q;
    assign hit_pos[lp] = pos_q;

    always_comb begin
      for (int i = 0; i < 8; i++) begin
        hit_dist[lp][i] = dist_q[i];
      end
    end

    always_ff @(posedge read_clk or negedge rst_n) begin
      if (!rst_n) begin
        hit_valid[lp] <= 1'b0;
      end else begin
        hit_valid[lp] <= edge_valid[lp];
      end
    end
  end

  // ==========================================================================
  // Compare stage 2: match registers
  // ==========================================================================

  // A hit only meets the eight roads of its own arm, so each slot compares
  // against the stored distance of that arm's road.
  logic [15:0] match_dist [16][8];
  logic [15:0] match_pos [16][8];
  logic [7:0]  match_found [16];
  logic [7:0]  hit_wins [8];

  always_comb begin
    for (int lp = 0; lp < 8; lp++) begin
      for (int i = 0; i < 8; i++) begin
        logic [15:0] best;
        logic        found;
        best  = hit_arm[lp] ? match_dist[8 + i][lp] : match_dist[i][lp];
        found = hit_arm[lp] ? match_found[8 + i][lp] : match_found[i][lp];
        hit_wins[lp][i] = hit_valid[lp]
                       && !hit_dist[lp][i][16]
                       && (hit_dist[lp][i][15:0] <= road_window[lp])
                       && (!found || (hit_dist[lp][i][15:0] < best));
      end
    end
  end

  for (genvar road = 0; road < 16; road++) begin : g_road
    for (genvar lp = 0; lp < 8; lp++) begin : g_lp
      logic        match_clk;
      logic        update;
      logic        found_q;
      logic [15:0] dist_q;
      logic [15:0] pos_q;

      assign update = hit_wins[lp][road % 8] && (hit_arm[lp] == (road >= 8));

      vtx_clock_gate u_gate (
        .clk       (clk),
        .enable    (update),
        .scan_en   (scan_en),
        .gated_clk (match_clk)
      );

      always_ff @(posedge match_clk) begin
        dist_q <= hit_dist[lp][road % 8][15:0];
        pos_q  <= hit_pos[lp];
      end

      always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
          found_q <= 1'b0;
        end else if (clear) begin
          found_q <= 1'b0;
        end else if (update) begin
          found_q <= 1'b1;
        end
      end

      assign match_dist[road][lp]  = dist_q;
      assign match_pos[road][lp]   = pos_q;
      assign match_found[road][lp] = found_q;
    end
  end

  // ==========================================================================
  // Candidates
  // ==========================================================================

  logic [15:0] candidate;

  always_comb begin
    for (int road = 0; road < 16; road++) begin
      candidate[road] = road_exists[road] && (match_found[road] == 8'hFF);
    end
  end

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_e_valid <= 8'd0;
      ev_p_valid <= 8'd0;
    end else if (state == FORM) begin
      ev_e_valid <= candidate[7:0];
      ev_p_valid <= candidate[15:8];
    end
  end

  // Position vector: x of layers 0 to 3 in 63:0, y of layers 0 to 3 above.
  // Each layer and projection has a clock gate of its own, so that each
  // gate clocks 32 registers that stand near their road registers rather
  // than one gate a branch across the road builder.
  logic beat_clk;

  vtx_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (handing),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    ev_road <= beat;
  end

  for (genvar lp = 0; lp < 8; lp++) begin : g_event
    localparam int Q = lp % 2;
    localparam int K = lp / 2;

    logic lane_clk;

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (handing),
      .scan_en   (scan_en),
      .gated_clk (lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      ev_e_pos[64 * Q + 16 * K +: 16] <= match_pos[{1'b0, beat}][lp];
      ev_p_pos[64 * Q + 16 * K +: 16] <= match_pos[{1'b1, beat}][lp];
    end
  end

endmodule
