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
  input  logic                   ev_beat,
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
  // Input registers
  // ==========================================================================

  // The road builder sits far away, so every input is registered here. An
  // offered event is taken with a one-cycle pulse on ev_ready, and its eight
  // beats follow on ev_beat in consecutive cycles.
  logic         offer_q;
  logic         beat;
  logic         control_clk;
  logic         input_clk;
  logic [2:0]   in_road;
  logic [7:0]   in_number;
  logic [19:0]  in_energy_e;
  logic [19:0]  in_energy_p;
  logic [7:0]   in_e_valid;
  logic [127:0] in_e_pos;
  logic [7:0]   in_p_valid;
  logic [127:0] in_p_pos;

  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      offer_q <= 1'b0;
      beat    <= 1'b0;
    end else begin
      offer_q <= ev_valid;
      beat    <= ev_beat;
    end
  end

  vtx_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ev_beat),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    in_road     <= ev_road;
    in_number   <= ev_number;
    in_energy_e <= ev_energy_e;
    in_energy_p <= ev_energy_p;
    in_e_valid  <= ev_e_valid;
    in_e_pos    <= ev_e_pos;
    in_p_valid  <= ev_p_valid;
    in_p_pos    <= ev_p_pos;
  end

  // ==========================================================================
  // Sequencer
  // ==========================================================================

  // Cycle 0 is the first beat. Road r arrives in cycle r, the ring is full
  // from cycle 8, and tile t pairs in cycles 8 + t to 15 + t (round 0) and,
  // when an electron road above N_TILES - 1 exists, 16 + t to 23 + t
  // (round 1). The stagger lets the round 1 electrons share one bus.
  logic       active;
  logic       waiting;
  logic       take;
  logic [4:0] tick;
  logic [4:0] next_tick;
  logic [4:0] last_tick;
  logic [2:0] quiet;
  logic       two_rounds;
  logic       first_beat;
  logic       receiving;
  logic       finish;
  logic       active_next;
  logic       waiting_next;
  logic       desc_next;

  assign take       = !active && !waiting && !ev_ready && offer_q && coll_free && (quiet == 3'd0);
  assign first_beat = beat && !active;
  assign receiving  = (tick < 5'd8);

  assign last_tick    = two_rounds ? 5'(22 + SPARE) : 5'(14 + N_TILES);
  assign finish       = active && (tick == last_tick);
  assign active_next  = first_beat || (active && !finish);
  assign waiting_next = take || (waiting && !first_beat);
  assign next_tick    = active ? (tick + 5'd1) : 5'd1;
  assign desc_next    = active && (tick == (last_tick - 5'd1));

  // A new event waits until the collector has seen the previous descriptor,
  // because coll_free is the only credit between the two blocks.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      active     <= 1'b0;
      waiting    <= 1'b0;
      ev_ready   <= 1'b0;
      tick       <= 5'd0;
      two_rounds <= 1'b0;
      quiet      <= 3'd0;
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= desc_next;
      ev_ready   <= take;
      waiting    <= waiting_next;
      if (desc_next) begin
        quiet <= 3'd4;
      end else if (quiet != 3'd0) begin
        quiet <= quiet - 3'd1;
      end
      if (first_beat) begin
        active     <= 1'b1;
        tick       <= 5'd1;
        two_rounds <= (in_e_valid[7:N_TILES] != '0);
      end else if (finish) begin
        active <= 1'b0;
        tick   <= 5'd0;
      end else if (active) begin
        tick <= tick + 5'd1;
      end
    end
  end

  assign busy = active || waiting || ev_ready || (quiet != 3'd0) || desc_valid;

  // Control clock
  // Without an offer or a beat, nothing here moves once the sequencer is
  // idle and its pulses are over. The ring copies always equal active or
  // waiting, and the load-phase copies can only be low while active is high.
  vtx_clock_gate u_control_gate (
    .clk       (clk),
    .enable    (!rst_n || ev_valid || offer_q || ev_beat || beat || active || waiting || ev_ready
                || (quiet != 3'd0) || desc_valid || (pair_valid != '0)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  // Copies of the load phase for the electron and ring registers, which
  // stand at the tiles
  logic               receiving_next;
  logic               shift_next;
  logic [N_TILES-1:0] tile_receiving;
  logic               head_receiving;
  logic [7:0]         ring_run;

  assign receiving_next = !active_next || (next_tick < 5'd8);
  assign shift_next     = active_next || waiting_next;

  // Each copy is a process of its own marked keep, since synthesis would
  // otherwise merge the equal registers into one.
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      head_receiving <= 1'b1;
    end else begin
      head_receiving <= receiving_next;
    end
  end

  for (genvar t = 0; t < N_TILES; t++) begin : g_receiving
    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        tile_receiving[t] <= 1'b1;
      end else begin
        tile_receiving[t] <= receiving_next;
      end
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_ring_run
    (* keep *)
    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        ring_run[r] <= 1'b0;
      end else begin
        ring_run[r] <= shift_next;
      end
    end
  end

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
      electron_count = electron_count + 4'(in_e_valid[i]);
      positron_count = positron_count + 4'(in_p_valid[i]);
    end
  end

  vtx_clock_gate u_info_gate (
    .clk       (clk),
    .enable    (first_beat),
    .scan_en   (scan_en),
    .gated_clk (info_clk)
  );

  always_ff @(posedge info_clk) begin
    info_e_valid  <= in_e_valid;
    info_number   <= in_number;
    info_pairs    <= 7'(electron_count * positron_count);
    desc_energy_e <= in_energy_e;
    desc_energy_p <= in_energy_p;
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
      .enable    (beat && (in_road == 3'(N_TILES + k))),
      .scan_en   (scan_en),
      .gated_clk (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      pos_q <= in_e_pos;
    end

    assign spare_pos[k] = pos_q;
  end

  // ==========================================================================
  // Positron ring
  // ==========================================================================

  // After the load, stage s holds positron (tick - 1 - s) mod 8, so every
  // stage sees each positron once in any eight consecutive cycles. The ring
  // also turns while the first beat is awaited. The eight beats then
  // overwrite every stage.
  logic         ring_valid [8];
  logic [2:0]   ring_index [8];
  logic [127:0] ring_pos [8];
  logic         ring_valid_next [8];

  always_comb begin
    ring_valid_next[0] = receiving ? in_p_valid[in_road] : ring_valid[7];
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
      .enable    (ring_run[s]),
      .scan_en   (scan_en),
      .gated_clk (ring_clk)
    );

    if (s == 0) begin : g_head
      always_ff @(posedge ring_clk) begin
        valid_q <= head_receiving ? in_p_valid[in_road] : ring_valid[7];
        index_q <= head_receiving ? in_road : ring_index[7];
        pos_q   <= head_receiving ? in_p_pos : ring_pos[7];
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
    logic         bus_valid;
    logic         window;
    logic         valid_q;
    logic         valid_next;
    logic [2:0]   index;
    logic [3:0]   tag_q;
    logic [127:0] pos_q;
    logic         pair_q;

    // Round 0 takes road t from the hand-off, round 1 road N_TILES + t
    // from the store. The road number is a constant of the tile and the
    // round, so only the round is registered.
    if (t < SPARE) begin : g_two
      logic store_q;

      assign load      = (beat && (in_road == 3'(t)))
                      || (active && two_rounds && (tick == 5'(15 + t)));
      assign bus_valid = tile_receiving[t] ? in_e_valid[t] : info_e_valid[N_TILES + t];

      always_ff @(posedge electron_clk) begin
        valid_q <= bus_valid;
        store_q <= !tile_receiving[t];
        tag_q   <= in_number[3:0];
        pos_q   <= tile_receiving[t] ? in_e_pos : spare_pos[t];
      end

      assign index = store_q ? 3'(N_TILES + t) : 3'(t);
    end else begin : g_one
      assign load      = beat && (in_road == 3'(t));
      assign bus_valid = in_e_valid[t];

      always_ff @(posedge electron_clk) begin
        valid_q <= bus_valid;
        tag_q   <= in_number[3:0];
        pos_q   <= in_e_pos;
      end

      assign index = 3'(t);
    end

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (load),
      .scan_en   (scan_en),
      .gated_clk (electron_clk)
    );

    // Pair registers look one cycle ahead at the electron and ring stage
    assign valid_next = load ? bus_valid : valid_q;
    assign window     = (next_tick >= 5'(8 + t))
                     && (next_tick < (((WIDTH == 16) && two_rounds) ? 5'(24 + t) : 5'(16 + t)));

    always_ff @(posedge control_clk or negedge rst_n) begin
      if (!rst_n) begin
        pair_q <= 1'b0;
      end else begin
        pair_q <= active_next && window && valid_next && ring_valid_next[STAGE];
      end
    end

    assign pair_valid[t]                 = pair_q;
    assign pair_tag[4 * t +: 4]          = tag_q;
    assign pair_index[6 * t +: 6]        = {index, ring_index[STAGE]};
    assign pair_electron[128 * t +: 128] = pos_q;
    assign pair_positron[128 * t +: 128] = ring_pos[STAGE];
  end

endmodule
