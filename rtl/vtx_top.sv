// ============================================================================
// vtx_top.sv   Newberg-VTX vertex trigger core
// ============================================================================

module vtx_top #(
  parameter int N_TILES = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [63:0] hit_in_data,
  input  logic        hit_in_valid,
  output logic        hit_in_ready,
  output logic [63:0] trig_out_data,
  output logic        trig_out_valid,
  input  logic        trig_out_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow.
  logic [7:0] scan_in_unused;

  assign scan_in_unused = scan_in;
  assign scan_out       = 8'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================

  logic rst_n_early;
  logic rst_n_clear;
  logic top_released;
  logic tile_released;
  logic released;

  vtx_reset #(
    .STAGES (3)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (rst_n_early),
    .rst_n_clear (rst_n_clear),
    .released    (top_released)
  );

  // Each tile registers its reset input once more, so the block opens one
  // cycle after the top-level chain has released.
  always_ff @(posedge clk) begin
    tile_released <= top_released;
  end

  assign released = top_released && tile_released;

  // ==========================================================================
  // Front end
  // ==========================================================================

  logic          ctl_valid;
  logic [31:0]   ctl_word;
  logic          ctl_stall;
  logic          tbl_req;
  logic          tbl_write;
  logic          tbl_sel;
  logic [7:0]    tbl_addr;
  logic [47:0]   tbl_wdata;
  logic [31:0]   tbl_staging;
  logic [47:0]   tbl_rdata_align;
  logic [15:0]   tbl_rdata_gain;
  logic          ingest_idle;
  logic          event_end_pulse;
  logic [1:0]    drop_pulse;
  logic [1:0]    wr_valid;
  logic [5:0]    wr_lp;
  logic [15:0]   wr_addr;
  logic [63:0]   wr_data;
  logic [1:0]    region_full;
  logic [15:0]   rec_number;
  logic [39:0]   rec_energy_e;
  logic [39:0]   rec_energy_p;
  logic [127:0]  rec_hit_count;
  logic [31:0]   rec_seed_count;
  logic [1023:0] rec_seed_pos;
  logic [639:0]  rec_seed_energy;
  logic          release_valid;
  logic          release_region;
  logic [7:0]    rd_req;
  logic [63:0]   rd_addr;
  logic [7:0]    rd_grant;
  logic [7:0]    rd_valid;
  logic [255:0]  rd_data;

  logic [15:0]   cfg_conv_x;
  logic [15:0]   cfg_conv_y;
  logic [9:0]    cfg_seed_threshold;
  logic [4:0]    cfg_time_lo;
  logic [4:0]    cfg_time_hi;
  logic [15:0]   cfg_road_window;
  logic [19:0]   cfg_res_cut;
  logic [19:0]   cfg_agree_cut;
  logic [19:0]   cfg_angle_cut;

  logic          road_busy;
  logic          feeder_busy;
  logic          collector_busy;
  logic [2:0]    rb_credit;
  logic          rb_reserve;
  logic          rb_push;
  logic [63:0]   rb_data;
  logic          prim_valid;
  logic          prim_ready;
  logic [63:0]   prim_data;

  vtx_ingest u_ingest (
    .clk                (clk),
    .rst_n_clear        (rst_n_clear),
    .rst_n_early        (rst_n_early),
    .rst_n              (rst_n),
    .released           (released),
    .scan_en            (scan_en),
    .hit_in_data        (hit_in_data),
    .hit_in_valid       (hit_in_valid),
    .hit_in_ready       (hit_in_ready),
    .ctl_valid          (ctl_valid),
    .ctl_word           (ctl_word),
    .ctl_stall          (ctl_stall),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_staging        (tbl_staging),
    .tbl_rdata_align    (tbl_rdata_align),
    .tbl_rdata_gain     (tbl_rdata_gain),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_time_lo        (cfg_time_lo),
    .cfg_time_hi        (cfg_time_hi),
    .ingest_idle        (ingest_idle),
    .event_end_pulse    (event_end_pulse),
    .drop_pulse         (drop_pulse),
    .wr_valid           (wr_valid),
    .wr_lp              (wr_lp),
    .wr_addr            (wr_addr),
    .wr_data            (wr_data),
    .region_full        (region_full),
    .rec_number         (rec_number),
    .rec_energy_e       (rec_energy_e),
    .rec_energy_p       (rec_energy_p),
    .rec_hit_count      (rec_hit_count),
    .rec_seed_count     (rec_seed_count),
    .rec_seed_pos       (rec_seed_pos),
    .rec_seed_energy    (rec_seed_energy),
    .release_valid      (release_valid),
    .release_region     (release_region)
  );

  vtx_hit_buffer u_hit_buffer (
    .clk         (clk),
    .rst_n_clear (rst_n_clear),
    .rst_n_early (rst_n_early),
    .scan_en     (scan_en),
    .wr_valid    (wr_valid),
    .wr_lp       (wr_lp),
    .wr_addr     (wr_addr),
    .wr_data     (wr_data),
    .rd_req      (rd_req),
    .rd_addr     (rd_addr),
    .rd_grant    (rd_grant),
    .rd_valid    (rd_valid),
    .rd_data     (rd_data)
  );

  vtx_config u_config (
    .clk                (clk),
    .rst_n_clear        (rst_n_clear),
    .scan_en            (scan_en),
    .ctl_valid          (ctl_valid),
    .ctl_word           (ctl_word),
    .ctl_stall          (ctl_stall),
    .tbl_req            (tbl_req),
    .tbl_write          (tbl_write),
    .tbl_sel            (tbl_sel),
    .tbl_addr           (tbl_addr),
    .tbl_wdata          (tbl_wdata),
    .tbl_staging        (tbl_staging),
    .tbl_rdata_align    (tbl_rdata_align),
    .tbl_rdata_gain     (tbl_rdata_gain),
    .ingest_idle        (ingest_idle),
    .road_busy          (road_busy),
    .feeder_busy        (feeder_busy),
    .collector_busy     (collector_busy),
    .event_end_pulse    (event_end_pulse),
    .drop_pulse         (drop_pulse),
    .rb_credit          (rb_credit),
    .rb_reserve         (rb_reserve),
    .rb_push            (rb_push),
    .rb_data            (rb_data),
    .cfg_conv_x         (cfg_conv_x),
    .cfg_conv_y         (cfg_conv_y),
    .cfg_seed_threshold (cfg_seed_threshold),
    .cfg_time_lo        (cfg_time_lo),
    .cfg_time_hi        (cfg_time_hi),
    .cfg_road_window    (cfg_road_window),
    .cfg_res_cut        (cfg_res_cut),
    .cfg_agree_cut      (cfg_agree_cut),
    .cfg_angle_cut      (cfg_angle_cut)
  );

  // ==========================================================================
  // Road building and pair issue
  // ==========================================================================

  logic          ev_valid;
  logic          ev_ready;
  logic          ev_beat;
  logic [2:0]    ev_road;
  logic [7:0]    ev_number;
  logic [19:0]   ev_energy_e;
  logic [19:0]   ev_energy_p;
  logic [7:0]    ev_e_valid;
  logic [127:0]  ev_e_pos;
  logic [7:0]    ev_p_valid;
  logic [127:0]  ev_p_pos;

  vtx_road_builder u_road_builder (
    .clk             (clk),
    .rst_n           (rst_n_clear),
    .scan_en         (scan_en),
    .region_full     (region_full),
    .rec_number      (rec_number),
    .rec_energy_e    (rec_energy_e),
    .rec_energy_p    (rec_energy_p),
    .rec_seed_count  (rec_seed_count),
    .rec_seed_pos    (rec_seed_pos),
    .rec_seed_energy (rec_seed_energy),
    .rec_hit_count   (rec_hit_count),
    .release_valid   (release_valid),
    .release_region  (release_region),
    .rd_req          (rd_req),
    .rd_addr         (rd_addr),
    .rd_grant        (rd_grant),
    .rd_valid        (rd_valid),
    .rd_data         (rd_data),
    .cfg_conv_x      (cfg_conv_x),
    .cfg_conv_y      (cfg_conv_y),
    .cfg_road_window (cfg_road_window),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_beat         (ev_beat),
    .ev_road         (ev_road),
    .ev_number       (ev_number),
    .ev_energy_e     (ev_energy_e),
    .ev_energy_p     (ev_energy_p),
    .ev_e_valid      (ev_e_valid),
    .ev_e_pos        (ev_e_pos),
    .ev_p_valid      (ev_p_valid),
    .ev_p_pos        (ev_p_pos),
    .busy            (road_busy)
  );

  logic [N_TILES-1:0]     pair_valid;
  logic [4*N_TILES-1:0]   pair_tag;
  logic [6*N_TILES-1:0]   pair_index;
  logic [128*N_TILES-1:0] pair_electron;
  logic [128*N_TILES-1:0] pair_positron;
  logic                   coll_free;
  logic                   desc_valid;
  logic [7:0]             desc_number;
  logic [19:0]            desc_energy_e;
  logic [19:0]            desc_energy_p;
  logic [6:0]             desc_pairs;

  vtx_feeder #(
    .N_TILES (N_TILES)
  ) u_feeder (
    .clk           (clk),
    .rst_n         (rst_n_clear),
    .scan_en       (scan_en),
    .ev_valid      (ev_valid),
    .ev_ready      (ev_ready),
    .ev_beat       (ev_beat),
    .ev_road       (ev_road),
    .ev_number     (ev_number),
    .ev_energy_e   (ev_energy_e),
    .ev_energy_p   (ev_energy_p),
    .ev_e_valid    (ev_e_valid),
    .ev_e_pos      (ev_e_pos),
    .ev_p_valid    (ev_p_valid),
    .ev_p_pos      (ev_p_pos),
    .pair_valid    (pair_valid),
    .pair_tag      (pair_tag),
    .pair_index    (pair_index),
    .pair_electron (pair_electron),
    .pair_positron (pair_positron),
    .coll_free     (coll_free),
    .desc_valid    (desc_valid),
    .desc_number   (desc_number),
    .desc_energy_e (desc_energy_e),
    .desc_energy_p (desc_energy_p),
    .desc_pairs    (desc_pairs),
    .busy          (feeder_busy)
  );

  // ==========================================================================
  // Fit tiles
  // ==========================================================================

  // Tile clocks
  // A tile's clock runs from the cycle in which the feeder offers it a pair
  // until the pair has left the tile's 16 register stages and its valid
  // flag has dropped, and throughout the reset and its release. A tile
  // without pairs then draws no clock power.
  localparam int TILE_HOLD = 18;

  logic [N_TILES-1:0] tile_clk;

  for (genvar t = 0; t < N_TILES; t++) begin : g_tile_clock
    logic [4:0] hold;
    logic       enable;

    assign enable = pair_valid[t] || hold != 5'd0 || !released;

    always_ff @(posedge clk) begin
      if (pair_valid[t] || !released) begin
        hold <= 5'(TILE_HOLD);
      end else if (hold != 5'd0) begin
        hold <= hold - 5'd1;
      end
    end

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (enable),
      .scan_en   (scan_en),
      .gated_clk (tile_clk[t])
    );
  end

  // Tiles 4 and 5 sit in generate blocks, so their full instance names are
  // g_tile_4.u_tile_4 and g_tile_5.u_tile_5.
  logic [N_TILES-1:0]    result_valid;
  logic [4*N_TILES-1:0]  result_tag;
  logic [6*N_TILES-1:0]  result_index;
  logic [N_TILES-1:0]    result_pass;
  logic [20*N_TILES-1:0] result_residual;
  logic [19*N_TILES-1:0] result_z;
  logic [64*N_TILES-1:0] result_slope;
  logic [4*N_TILES-1:0]  tile_scan_unused;

  vtx_tile u_tile_0 (
    .clk                 (tile_clk[0]),
    .rst_n               (rst_n_clear),
    .pair_in_valid       (pair_valid[0]),
    .pair_in_tag         (pair_tag[4 * 0 +: 4]),
    .pair_in_index       (pair_index[6 * 0 +: 6]),
    .pair_in_electron    (pair_electron[128 * 0 +: 128]),
    .pair_in_positron    (pair_positron[128 * 0 +: 128]),
    .cfg_res_cut         (cfg_res_cut),
    .cfg_agree_cut       (cfg_agree_cut),
    .cfg_angle_cut       (cfg_angle_cut),
    .result_out_valid    (result_valid[0]),
    .result_out_tag      (result_tag[4 * 0 +: 4]),
    .result_out_index    (result_index[6 * 0 +: 6]),
    .result_out_pass     (result_pass[0]),
    .result_out_residual (result_residual[20 * 0 +: 20]),
    .result_out_z        (result_z[19 * 0 +: 19]),
    .result_out_slope    (result_slope[64 * 0 +: 64]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (tile_scan_unused[4 * 0 +: 4])
  );

  vtx_tile u_tile_1 (
    .clk                 (tile_clk[1]),
    .rst_n               (rst_n_clear),
    .pair_in_valid       (pair_valid[1]),
    .pair_in_tag         (pair_tag[4 * 1 +: 4]),
    .pair_in_index       (pair_index[6 * 1 +: 6]),
    .pair_in_electron    (pair_electron[128 * 1 +: 128]),
    .pair_in_positron    (pair_positron[128 * 1 +: 128]),
    .cfg_res_cut         (cfg_res_cut),
    .cfg_agree_cut       (cfg_agree_cut),
    .cfg_angle_cut       (cfg_angle_cut),
    .result_out_valid    (result_valid[1]),
    .result_out_tag      (result_tag[4 * 1 +: 4]),
    .result_out_index    (result_index[6 * 1 +: 6]),
    .result_out_pass     (result_pass[1]),
    .result_out_residual (result_residual[20 * 1 +: 20]),
    .result_out_z        (result_z[19 * 1 +: 19]),
    .result_out_slope    (result_slope[64 * 1 +: 64]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (tile_scan_unused[4 * 1 +: 4])
  );

  vtx_tile u_tile_2 (
    .clk                 (tile_clk[2]),
    .rst_n               (rst_n_clear),
    .pair_in_valid       (pair_valid[2]),
    .pair_in_tag         (pair_tag[4 * 2 +: 4]),
    .pair_in_index       (pair_index[6 * 2 +: 6]),
    .pair_in_electron    (pair_electron[128 * 2 +: 128]),
    .pair_in_positron    (pair_positron[128 * 2 +: 128]),
    .cfg_res_cut         (cfg_res_cut),
    .cfg_agree_cut       (cfg_agree_cut),
    .cfg_angle_cut       (cfg_angle_cut),
    .result_out_valid    (result_valid[2]),
    .result_out_tag      (result_tag[4 * 2 +: 4]),
    .result_out_index    (result_index[6 * 2 +: 6]),
    .result_out_pass     (result_pass[2]),
    .result_out_residual (result_residual[20 * 2 +: 20]),
    .result_out_z        (result_z[19 * 2 +: 19]),
    .result_out_slope    (result_slope[64 * 2 +: 64]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (tile_scan_unused[4 * 2 +: 4])
  );

  vtx_tile u_tile_3 (
    .clk                 (tile_clk[3]),
    .rst_n               (rst_n_clear),
    .pair_in_valid       (pair_valid[3]),
    .pair_in_tag         (pair_tag[4 * 3 +: 4]),
    .pair_in_index       (pair_index[6 * 3 +: 6]),
    .pair_in_electron    (pair_electron[128 * 3 +: 128]),
    .pair_in_positron    (pair_positron[128 * 3 +: 128]),
    .cfg_res_cut         (cfg_res_cut),
    .cfg_agree_cut       (cfg_agree_cut),
    .cfg_angle_cut       (cfg_angle_cut),
    .result_out_valid    (result_valid[3]),
    .result_out_tag      (result_tag[4 * 3 +: 4]),
    .result_out_index    (result_index[6 * 3 +: 6]),
    .result_out_pass     (result_pass[3]),
    .result_out_residual (result_residual[20 * 3 +: 20]),
    .result_out_z        (result_z[19 * 3 +: 19]),
    .result_out_slope    (result_slope[64 * 3 +: 64]),
    .scan_en             (scan_en),
    .test_mode           (test_mode),
    .scan_in             (4'd0),
    .scan_out            (tile_scan_unused[4 * 3 +: 4])
  );

  if (N_TILES > 4) begin : g_tile_4
    vtx_tile u_tile_4 (
      .clk                 (tile_clk[4]),
      .rst_n               (rst_n_clear),
      .pair_in_valid       (pair_valid[4]),
      .pair_in_tag         (pair_tag[4 * 4 +: 4]),
      .pair_in_index       (pair_index[6 * 4 +: 6]),
      .pair_in_electron    (pair_electron[128 * 4 +: 128]),
      .pair_in_positron    (pair_positron[128 * 4 +: 128]),
      .cfg_res_cut         (cfg_res_cut),
      .cfg_agree_cut       (cfg_agree_cut),
      .cfg_angle_cut       (cfg_angle_cut),
      .result_out_valid    (result_valid[4]),
      .result_out_tag      (result_tag[4 * 4 +: 4]),
      .result_out_index    (result_index[6 * 4 +: 6]),
      .result_out_pass     (result_pass[4]),
      .result_out_residual (result_residual[20 * 4 +: 20]),
      .result_out_z        (result_z[19 * 4 +: 19]),
      .result_out_slope    (result_slope[64 * 4 +: 64]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (4'd0),
      .scan_out            (tile_scan_unused[4 * 4 +: 4])
    );
  end

  if (N_TILES > 5) begin : g_tile_5
    vtx_tile u_tile_5 (
      .clk                 (tile_clk[5]),
      .rst_n               (rst_n_clear),
      .pair_in_valid       (pair_valid[5]),
      .pair_in_tag         (pair_tag[4 * 5 +: 4]),
      .pair_in_index       (pair_index[6 * 5 +: 6]),
      .pair_in_electron    (pair_electron[128 * 5 +: 128]),
      .pair_in_positron    (pair_positron[128 * 5 +: 128]),
      .cfg_res_cut         (cfg_res_cut),
      .cfg_agree_cut       (cfg_agree_cut),
      .cfg_angle_cut       (cfg_angle_cut),
      .result_out_valid    (result_valid[5]),
      .result_out_tag      (result_tag[4 * 5 +: 4]),
      .result_out_index    (result_index[6 * 5 +: 6]),
      .result_out_pass     (result_pass[5]),
      .result_out_residual (result_residual[20 * 5 +: 20]),
      .result_out_z        (result_z[19 * 5 +: 19]),
      .result_out_slope    (result_slope[64 * 5 +: 64]),
      .scan_en             (scan_en),
      .test_mode           (test_mode),
      .scan_in             (4'd0),
      .scan_out            (tile_scan_unused[4 * 5 +: 4])
    );
  end

  // ==========================================================================
  // Result chains
  // ==========================================================================

  // Column 0 holds the even tiles and column 1 the odd ones. Each stage
  // keeps the better of its upstream result and its own tile's result.
  logic [N_TILES-1:0]    chain_valid;
  logic [4*N_TILES-1:0]  chain_tag;
  logic [6*N_TILES-1:0]  chain_index;
  logic [20*N_TILES-1:0] chain_residual;
  logic [19*N_TILES-1:0] chain_z;
  logic [64*N_TILES-1:0] chain_slope;

  for (genvar t = 0; t < N_TILES; t++) begin : g_chain
    logic        up_valid;
    logic [3:0]  up_tag;
    logic [5:0]  up_index;
    logic [19:0] up_residual;
    logic [18:0] up_z;
    logic [63:0] up_slope;

    if (t < 2) begin : g_head
      assign up_valid    = 1'b0;
      assign up_tag      = 4'd0;
      assign up_index    = 6'd0;
      assign up_residual = 20'd0;
      assign up_z        = 19'd0;
      assign up_slope    = 64'd0;
    end else begin : g_link
      assign up_valid    = chain_valid[t - 2];
      assign up_tag      = chain_tag[4 * (t - 2) +: 4];
      assign up_index    = chain_index[6 * (t - 2) +: 6];
      assign up_residual = chain_residual[20 * (t - 2) +: 20];
      assign up_z        = chain_z[19 * (t - 2) +: 19];
      assign up_slope    = chain_slope[64 * (t - 2) +: 64];
    end

    vtx_result_stage u_stage (
      .clk           (clk),
      .rst_n         (rst_n_clear),
      .scan_en       (scan_en),
      .up_valid      (up_valid),
      .up_tag        (up_tag),
      .up_index      (up_index),
      .up_residual   (up_residual),
      .up_z          (up_z),
      .up_slope      (up_slope),
      .tile_valid    (result_valid[t]),
      .tile_tag      (result_tag[4 * t +: 4]),
      .tile_index    (result_index[6 * t +: 6]),
      .tile_pass     (result_pass[t]),
      .tile_residual (result_residual[20 * t +: 20]),
      .tile_z        (result_z[19 * t +: 19]),
      .tile_slope    (result_slope[64 * t +: 64]),
      .out_valid     (chain_valid[t]),
      .out_tag       (chain_tag[4 * t +: 4]),
      .out_index     (chain_index[6 * t +: 6]),
      .out_residual  (chain_residual[20 * t +: 20]),
      .out_z         (chain_z[19 * t +: 19]),
      .out_slope     (chain_slope[64 * t +: 64])
    );
  end

  // Last stage of each column
  localparam int END_0 = (N_TILES - 1) / 2 * 2;
  localparam int END_1 = (N_TILES - 2) / 2 * 2 + 1;

  // ==========================================================================
  // Collector and output
  // ==========================================================================

  vtx_collector u_collector (
    .clk             (clk),
    .rst_n           (rst_n_clear),
    .scan_en         (scan_en),
    .desc_valid      (desc_valid),
    .desc_number     (desc_number),
    .desc_energy_e   (desc_energy_e),
    .desc_energy_p   (desc_energy_p),
    .desc_pairs      (desc_pairs),
    .chain0_valid    (chain_valid[END_0]),
    .chain0_tag      (chain_tag[4 * END_0 +: 4]),
    .chain0_index    (chain_index[6 * END_0 +: 6]),
    .chain0_residual (chain_residual[20 * END_0 +: 20]),
    .chain0_z        (chain_z[19 * END_0 +: 19]),
    .chain0_slope    (chain_slope[64 * END_0 +: 64]),
    .chain1_valid    (chain_valid[END_1]),
    .chain1_tag      (chain_tag[4 * END_1 +: 4]),
    .chain1_index    (chain_index[6 * END_1 +: 6]),
    .chain1_residual (chain_residual[20 * END_1 +: 20]),
    .chain1_z        (chain_z[19 * END_1 +: 19]),
    .chain1_slope    (chain_slope[64 * END_1 +: 64]),
    .prim_valid      (prim_valid),
    .prim_ready      (prim_ready),
    .prim_data       (prim_data),
    .coll_free       (coll_free),
    .busy            (collector_busy)
  );

  vtx_output u_output (
    .clk            (clk),
    .rst_n_clear    (rst_n_clear),
    .rst_n          (rst_n),
    .released       (released),
    .scan_en        (scan_en),
    .prim_valid     (prim_valid),
    .prim_ready     (prim_ready),
    .prim_data      (prim_data),
    .rb_reserve     (rb_reserve),
    .rb_push        (rb_push),
    .rb_data        (rb_data),
    .rb_credit      (rb_credit),
    .trig_out_data  (trig_out_data),
    .trig_out_valid (trig_out_valid),
    .trig_out_ready (trig_out_ready)
  );

endmodule
