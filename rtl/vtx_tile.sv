// ============================================================================
// vtx_tile.sv   Vertex fit tile
// ============================================================================

module vtx_tile (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pair_in_valid,
  input  logic [3:0]   pair_in_tag,
  input  logic [5:0]   pair_in_index,
  input  logic [127:0] pair_in_electron,
  input  logic [127:0] pair_in_positron,
  input  logic [19:0]  cfg_res_cut,
  input  logic [19:0]  cfg_agree_cut,
  input  logic [19:0]  cfg_angle_cut,
  output logic         result_out_valid,
  output logic [3:0]   result_out_tag,
  output logic [5:0]   result_out_index,
  output logic         result_out_pass,
  output logic [19:0]  result_out_residual,
  output logic [18:0]  result_out_z,
  output logic [63:0]  result_out_slope,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out
);

  // ==========================================================================
  // Widths
  // ==========================================================================

  // Positions are 16-bit signed, so |v| <= 2^15 and every bound below
  // follows from the weights of the track fit.
  localparam int POS_W       = 16;  // aligned position
  localparam int INTERCEPT_W = 21;  // 5 T - 3 S = 14 v0 + 8 v1 + 2 v2 - 4 v3, |.| <= 28 * 2^15
  localparam int SLOPE_SUM_W = 19;  // S, |S| <= 4 * (2^16 - 1)
  localparam int BEND_SUM_W  = 18;  // d1 + d2 = v0 - v1 - v2 + v3, |.| <= 4 * 2^15
  localparam int BEND_DIFF_W = 19;  // d1 - d2 = v0 - 3 v1 + 3 v2 - v3, |.| <= 8 * 2^15 - 4
  localparam int SCALED_W    = 25;  // 51 S, |.| < 51 * 2^18 < 2^24
  localparam int B_W         = 30;  // b = 13107 S >>> 3, |b| < 13107 * 2^18 / 8 < 2^29
  localparam int NUM_W       = 22;  // N = difference of two intercept terms, |N| <= 56 * 2^15 < 2^21
  localparam int DEN_W       = 21;  // D = 2 (S_e - S_p), |D| <= 2^20 - 16
  localparam int TRACK_RES_W = 21;  // R of one track, <= 6 |d1 - d2| < 2^21
  localparam int PAIR_RES_W  = 23;  // R_pair, four tracks
  localparam int QUOTIENT_W  = 18;  // |N| < 256 |D|, so |N| * 1024 / |D| < 2^18
  localparam int Z_W         = 19;  // z_q and z, signed Q10
  localparam int CUT_W       = 20;  // cut registers

  localparam int DIVIDE_STAGES = QUOTIENT_W / 2;
  localparam int LAST_STAGE    = 15;

  assign scan_out = '0;

  // ==========================================================================
  // Reset and valid pipeline
  // ==========================================================================

  logic rst_n_clear;
  logic reset_released;

  vtx_reset #(
    .STAGES (1)
  ) u_reset (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .rst_n_early (),
    .rst_n_clear (rst_n_clear),
    .released    (reset_released)
  );

  // valid[k] marks a pair in register stage k, and valid[16] drives the port.
  logic [LAST_STAGE+1:1] valid;

  always_ff @(posedge clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      valid <= '0;
    end else begin
      valid <= {valid[LAST_STAGE:1], pair_in_valid};
    end
  end

  // ==========================================================================
  // Clock gates
  // ==========================================================================

  // Stage k loads when the stage before it holds a pair. The tile gate feeds
  // the gates of stages 2 and up and also opens while reset is pending. Its
  // enable comes from registers only, because the port's input budget leaves
  // no room for the OR tree in front of a gate at the clock root. The stage 1
  // gate therefore sits on the free clock and takes pair_in_valid alone.
  logic                   reset_pending;
  logic                   tile_enable;
  logic                   tile_clk;
  logic [LAST_STAGE:1]    stage_enable;
  logic [LAST_STAGE:1]    stage_clk;

  // The raw pin stays out of the enable for the same reason as pair_in_valid:
  // the gate opens one cycle after the reset register falls, which is still
  // inside reset.
  assign reset_pending = !reset_released;
  assign stage_enable  = {valid[LAST_STAGE-1:1], pair_in_valid};
  assign tile_enable   = (|valid[LAST_STAGE-1:1]) || reset_pending;

  vtx_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_enable),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  vtx_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (stage_enable[1]),
    .scan_en   (scan_en),
    .gated_clk (stage_clk[1])
  );

  for (genvar k = 2; k <= LAST_STAGE; k++) begin : g_stage_gate
    vtx_clock_gate u_gate (
      .clk       (tile_clk),
      .enable    (stage_enable[k]),
      .scan_en   (scan_en),
      .gated_clk (stage_clk[k])
    );
  end

  // ==========================================================================
  // Stage 1: input register
  // ==========================================================================

  logic [CUT_W-1:0] res_cut;
  logic [CUT_W-1:0] agree_cut;
  logic [CUT_W-1:0] angle_cut;

  always_ff @(posedge clk) begin
    res_cut   <= cfg_res_cut;
    agree_cut <= cfg_agree_cut;
    angle_cut <= cfg_angle_cut;
  end

  logic [3:0]   tag;
  logic [5:0]   index;
  logic [127:0] electron;
  logic [127:0] positron;

  always_ff @(posedge stage_clk[1]) begin
    tag      <= pair_in_tag;
    index    <= pair_in_index;
    electron <= pair_in_electron;
    positron <= pair_in_positron;
  end

  // ==========================================================================
  // Stages 2 to 4: track fits and division operands
  // ==========================================================================

  logic [1:0][NUM_W-2:0]       num_mag;
  logic [1:0][DEN_W-2:0]       den_mag;
  logic [1:0]                  operand_negative;
  logic [3:0][B_W-1:0]         slope;
  logic [3:0][TRACK_RES_W-1:0] track_residual;

  vtx_tile_fit #(
    .POS_W       (POS_W),
    .INTERCEPT_W (INTERCEPT_W),
    .SLOPE_SUM_W (SLOPE_SUM_W),
    .BEND_SUM_W  (BEND_SUM_W),
    .BEND_DIFF_W (BEND_DIFF_W),
    .SCALED_W    (SCALED_W),
    .B_W         (B_W),
    .NUM_W       (NUM_W),
    .DEN_W       (DEN_W),
    .TRACK_RES_W (TRACK_RES_W)
  ) u_fit (
    .stage_clk      (stage_clk[4:2]),
    .electron       (electron),
    .positron       (positron),
    .num_mag        (num_mag),
    .den_mag        (den_mag),
    .negative       (operand_negative),
    .slope          (slope),
    .track_residual (track_residual)
  );

  // ==========================================================================
  // Stages 5 to 13: division, with residual and angle beside it
  // ==========================================================================

  logic [1:0][QUOTIENT_W-1:0] quotient;
  logic [1:0]                 quotient_negative;
  logic [1:0]                 quotient_no_vertex;

  vtx_tile_divider #(
    .NUM_MAG_W  (NUM_W - 1),
    .DEN_MAG_W  (DEN_W - 1),
    .QUOTIENT_W (QUOTIENT_W)
  ) u_divider (
    .stage_clk     (stage_clk[4+DIVIDE_STAGES:5]),
    .num_mag       (num_mag),
    .den_mag       (den_mag),
    .negative_in   (operand_negative),
    .quotient      (quotient),
    .negative_out  (quotient_negative),
    .no_vertex_out (quotient_no_vertex)
  );

  logic [63:0]      measure_slope;
  logic [CUT_W-1:0] measure_residual;
  logic             residual_pass;
  logic             angle_pass;

  vtx_tile_measure #(
    .B_W         (B_W),
    .TRACK_RES_W (TRACK_RES_W),
    .PAIR_RES_W  (PAIR_RES_W),
    .CUT_W       (CUT_W),
    .STAGES      (DIVIDE_STAGES)
  ) u_measure (
    .stage_clk      (stage_clk[4+DIVIDE_STAGES:5]),
    .slope          (slope),
    .track_residual (track_residual),
    .res_cut        (res_cut),
    .angle_cut      (angle_cut),
    .slope_reduced  (measure_slope),
    .residual       (measure_residual),
    .residual_pass  (residual_pass),
    .angle_pass     (angle_pass)
  );

  // ==========================================================================
  // Stages 14 and 15: vertex and cuts
  // ==========================================================================

  logic signed [Z_W-1:0] z;
  logic                  pass;

  vtx_tile_cuts #(
    .QUOTIENT_W (QUOTIENT_W),
    .Z_W        (Z_W),
    .CUT_W      (CUT_W)
  ) u_cuts (
    .stage_clk     (stage_clk[15:14]),
    .quotient      (quotient),
    .negative      (quotient_negative),
    .no_vertex     (quotient_no_vertex),
    .residual_pass (residual_pass),
    .angle_pass    (angle_pass),
    .agree_cut     (agree_cut),
    .z             (z),
    .pass          (pass)
  );

  // Payload carry
  logic [3:0]       tag_late;
  logic [5:0]       index_late;
  logic [63:0]      slope_late;
  logic [CUT_W-1:0] residual_late;

  vtx_tile_delay #(
    .WIDTH (10),
    .DEPTH (LAST_STAGE - 1)
  ) u_label_delay (
    .stage_clk (stage_clk[LAST_STAGE:2]),
    .data_in   ({tag, index}),
    .data_out  ({tag_late, index_late})
  );

  vtx_tile_delay #(
    .WIDTH (64 + CUT_W),
    .DEPTH (2)
  ) u_result_delay (
    .stage_clk (stage_clk[15:14]),
    .data_in   ({measure_slope, measure_residual}),
    .data_out  ({slope_late, residual_late})
  );

  // ==========================================================================
  // Stage 16: output register
  // ==========================================================================

  // The port registers run on the free clock. Their sources only change
  // when a pair moves, so they need no enable.
  always_ff @(posedge clk) begin
    result_out_tag      <= tag_late;
    result_out_index    <= index_late;
    result_out_pass     <= pass;
    result_out_residual <= residual_late;
    result_out_z        <= z;
    result_out_slope    <= slope_late;
  end

  assign result_out_valid = valid[LAST_STAGE+1];

endmodule
