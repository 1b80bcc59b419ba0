// ============================================================================
// vtx_feeder.sv   Systolic pair issue to the fit tiles
// ============================================================================

module vtx_feeder #(
  parameter int N_TILES = 6
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  input  logic                   ev_valid,
  output logic                   ev_ready,
  input  logic [2:0]             ev_road,
  input  logic [7:0]             ev_number,
  input  logic [19:0]            ev_energy_e,
  input  logic [19:0]            ev_energy_p,
  input  logic [7:0]             ev_e_valid,
  input  logic [127:0]           ev_e_pos,
  input  logic [7:0]             ev_p_valid,
  input  logic [127:0]           ev_p_pos,

  output logic [N_TILES-1:0]     pair_valid,
  output logic [4*N_TILES-1:0]   pair_tag,
  output logic [6*N_TILES-1:0]   pair_index,
  output logic [128*N_TILES-1:0] pair_electron,
  output logic [128*N_TILES-1:0] pair_positron,

  input  logic                   coll_free,
  output logic                   desc_valid,
  output logic [7:0]             desc_number,
  output logic [19:0]            desc_energy_e,
  output logic [19:0]            desc_energy_p,
  output logic [6:0]             desc_pairs,
  output logic                   busy
);

  localparam int SPARE = 8 - N_TILES;
  localparam int EVEN  = (N_TILES + 1) / 2;

  // Ring stage of each tile. The ring runs down the even column and back up
  // the odd one (tiles 4, 2, 0, 1, 3, 5 for six tiles), so no hop crosses
  // the spine twice.
  function automatic int ring_stage(int tile);
    if ((tile % 2) == 0) begin
      return EVEN - 1 - tile / 2;
    end
    return EVEN + (tile - 1) / 2;
  endfunction

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Cycle 0 is the first beat. Road r arrives in cycle r, the ring is full
  // from cycle 8, and tile t pairs in cycles 8 + t to 15 + t (round 0) and,
  // when an electron road above N_TILES - 1 exists, 16 + t to 23 + t
  // (round 1). The stagger lets the round 1 electrons share one bus.
  logic       active;
  logic [4:0] tick;
  logic [4:0] next_tick;
  logic [4:0] last_tick;
  logic [2:0] quiet;
  logic       two_rounds;
  logic       beat;
  logic       first_beat;
  logic       receiving;
  logic       finish;
  logic       active_next;
  logic       desc_next;

  assign ev_ready   = active ? (tick < 5'd8) : (coll_free && (quiet == 3'd0));
  assign beat       = ev_valid && ev_ready;
  assign first_beat = beat && !active;
  assign receiving  = (tick < 5'd8);

  assign last_tick   = two_rounds ? 5'(22 + SPARE) : 5'(14 + N_TILES);
  assign finish      = active && (tick == last_tick);
  assign active_next = first_beat || (active && !finish);
  assign next_tick   = active ? (tick + 5'd1) : 5'd1;
  assign desc_next   = active && (tick == (last_tick - 5'd1));

  // A new event waits until the collector has seen the previous descriptor,
  // because coll_free is the only credit between the two blocks.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      tick       <= 5'd0;
      two_rounds <= 1'b0;
      quiet      <= 3'd0;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_next;
      if (desc_next) begin
        quiet <= 3'd4;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      if (first_beat) begin
        active     <= 1'b1;
        tick       <= 5'd1;
        two_rounds <= (ev_e_valid[7:N_TILES] != '0);
      end else if (finish) begin
        active <= 1'b0;
        tick   <= 5'd0;
      end else if (active) begin
        tick <= tick + 5'd1;
      end
    end
  end

  assign busy = active || (quiet != 3'd0) || desc_valid;

  // ==========================================================================
  // Event information
  // ==========================================================================

  logic        info_clk;
  logic [7:0]  info_e_valid;
  logic [7:0]  info_number;
  logic [6:0]  info_pairs;
  logic [3:0]  electron_count;
  logic [3:0]  positron_count;

  always_comb begin
    electron_count = 4'd0;
    positron_count = 4'd0;
    for (int i = 0; i < 8; i++) begin
      electron_count = electron_count + 4'(ev_e_valid[i]);
      positron_count = positron_count + 4'(ev_p_valid[i]);
    end
  end

  vtx_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_e_valid  <= ev_e_valid;
    info_number   <= ev_number;
    info_pairs    <= 7'(electron_count * positron_count);
    desc_energy_e <= ev_energy_e;
    desc_energy_p <= ev_energy_p;
  end

  assign desc_number = info_number;
  assign desc_pairs  = info_pairs;

  // ==========================================================================
  // Round 1 electron store
  // ==========================================================================

  logic [127:0] spare_pos [SPARE];

  for (genvar k = 0; k < SPARE; k++) begin : g_spare
    logic         spare_clk;
    logic [127:0] pos_q;

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (beat && (ev_road == 3'(N_TILES + k))),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      pos_q <= ev_e_pos;
    end

    assign spare_pos[k] = pos_q;
  end

  // Electron bus: the incoming road during the hand-off, then the store
  logic         bus_valid;
  logic [2:0]   bus_index;
  logic [3:0]   bus_tag;
  logic [127:0] bus_pos;
  logic [4:0]   spare_slot;

  assign spare_slot = tick - 5'd15;

  always_comb begin
    bus_valid = ev_e_valid[ev_road];
    bus_index = ev_road;
    bus_tag   = ev_number[3:0];
    bus_pos   = ev_e_pos;
    if (!receiving) begin
      bus_valid = 1'b0;
      bus_index = 3'd0;
      bus_tag   = info_number[3:0];
      bus_pos   = spare_pos[0];
      for (int k = 0; k < SPARE; k++) begin
        if (spare_slot == 5'(k)) begin
          bus_valid = info_e_valid[N_TILES + k];
          bus_index = 3'(N_TILES + k);
          bus_pos   = spare_pos[k];
        end
      end
    end
  end

  // ==========================================================================
  // Positron ring
  // ==========================================================================

  // After the load, stage s holds positron (tick - 1 - s) mod 8, so every
  // stage sees each positron once in any eight consecutive cycles.
  logic         ring_shift;
  logic         ring_valid [8];
  logic [2:0]   ring_index [8];
  logic [127:0] ring_pos [8];
  logic         ring_valid_next [8];

  assign ring_shift = beat || (active && !receiving);

  always_comb begin
    ring_valid_next[0] = receiving ? ev_p_valid[ev_road] : ring_valid[7];
    for (int s = 1; s < 8; s++) begin
      ring_valid_next[s] = ring_valid[s - 1];
    end
  end

  for (genvar s = 0; s < 8; s++) begin : g_ring
    logic         ring_clk;
    logic         valid_q;
    logic [2:0]   index_q;
    logic [127:0] pos_q;

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (ring_shift),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    if (s == 0) begin : g_head
      always_ff @(posedge ring_clk) begin
        valid_q <= ring_valid_next[0];
        index_q <= receiving ? ev_road : ring_index[7];
        pos_q   <= receiving ? ev_p_pos : ring_pos[7];
      end
    end else begin : g_body
      always_ff @(posedge ring_clk) begin
        valid_q <= ring_valid[s - 1];
        index_q <= ring_index[s - 1];
        pos_q   <= ring_pos[s - 1];
      end
    end

    assign ring_valid[s] = valid_q;
    assign ring_index[s] = index_q;
    assign ring_pos[s]   = pos_q;
  end

  // ==========================================================================
  // Electron registers and tile ports
  // ==========================================================================

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile
    localparam int STAGE = ring_stage(t);
    localparam int WIDTH = (t < SPARE) ? 16 : 8;

    logic         electron_clk;
    logic         load;
    logic         window;
    logic         valid_q;
    logic         valid_next;
    logic [2:0]   index_q;
    logic [3:0]   tag_q;
    logic [127:0] pos_q;
    logic         pair_q;

    if (t < SPARE) begin : g_two
      assign load = (beat && (ev_road == 3'(t)))
                 || (active && two_rounds && (tick == 5'(15 + t)));
    end else begin : g_one
      assign load = beat && (ev_road == 3'(t));
    end

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (electron_clk)
    );

    always_ff @(posedge electron_clk) begin
      valid_q <= bus_valid;
      index_q <= bus_index;
      tag_q   <= bus_tag;
      pos_q   <= bus_pos;
    end

    // Pair registers look one cycle ahead at the electron and ring stage
    assign valid_next = load ? bus_valid : valid_q;
    assign window     = (next_tick >= 5'(8 + t))
                     && (next_tick < (((WIDTH == 16) && two_rounds) ? 5'(24 + t) : 5'(16 + t)));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q <= 1'b0;
      end else begin
        pair_q <= active_next && window && valid_next && ring_valid_next[STAGE];
      end
    end

    assign pair_valid[t]                 = pair_q;
    assign pair_tag[4 * t +: 4]          = tag_q;
    assign pair_index[6 * t +: 6]        = {index_q, ring_index[STAGE]};
    assign pair_electron[128 * t +: 128] = pos_q;
    assign pair_positron[128 * t +: 128] = ring_pos[STAGE];
  end

endmodule
