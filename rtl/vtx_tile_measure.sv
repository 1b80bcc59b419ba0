// ============================================================================
// vtx_tile_measure.sv   Residual sum, opening angle and reduced slopes
// ============================================================================

module vtx_tile_measure #(
  parameter int B_W         = 30,
  parameter int TRACK_RES_W = 21,
  parameter int PAIR_RES_W  = 23,
  parameter int CUT_W       = 20,
  parameter int STAGES      = 9
) (
  input  logic [STAGES-1:0]           stage_clk,
  input  logic [3:0][B_W-1:0]         slope,
  input  logic [3:0][TRACK_RES_W-1:0] track_residual,
  input  logic [CUT_W-1:0]            res_cut,
  input  logic [CUT_W-1:0]            angle_cut,
  output logic [63:0]                 slope_reduced,
  output logic [CUT_W-1:0]            residual,
  output logic                        residual_pass,
  output logic                        angle_pass
);

  localparam int SHIFT_W  = B_W + 1 - 14;
  localparam int TERM_W   = 11;
  localparam int SQUARE_W = 20;
  localparam int CARRY_W  = 64 + CUT_W + 2;

  // ==========================================================================
  // Stage 5: reduced slopes, angle terms, pair residual
  // ==========================================================================

  logic [63:0]            slope_reduced_next;
  logic [1:0][TERM_W-1:0] angle_term_next;
  logic [PAIR_RES_W-1:0]  pair_residual_next;

  // u = sat16(b >>> 10)
  for (genvar t = 0; t < 4; t++) begin : g_reduce
    logic [B_W-1:0] slope_t;
    logic           fits;

    assign slope_t = slope[t];
    assign fits    = (slope_t[B_W-1:25] == {(B_W-25){slope_t[25]}});

    always_comb begin
      if (fits) begin
        slope_reduced_next[16*t +: 16] = slope_t[25:10];
      end else if (slope_t[B_W-1]) begin
        slope_reduced_next[16*t +: 16] = 16'h8000;
      end else begin
        slope_reduced_next[16*t +: 16] = 16'h7fff;
      end
    end
  end

  // w = clamp((b_e - b_p) >>> 14, -1023, 1023)
  for (genvar q = 0; q < 2; q++) begin : g_angle
    logic signed [B_W-1:0]     slope_e;
    logic signed [B_W-1:0]     slope_p;
    logic signed [B_W:0]       slope_diff;
    logic signed [SHIFT_W-1:0] shifted;
    logic signed [TERM_W-1:0]  clamped;

    assign slope_e    = slope[q];
    assign slope_p    = slope[2+q];
    assign slope_diff = slope_e - slope_p;
    assign shifted    = slope_diff[B_W:14];

    always_comb begin
      if (shifted > 1023) begin
        clamped = 11'sd1023;
      end else if (shifted < -1023) begin
        clamped = -11'sd1023;
      end else begin
        clamped = shifted[TERM_W-1:0];
      end
    end

    assign angle_term_next[q] = clamped;
  end

  assign pair_residual_next = PAIR_RES_W'(track_residual[0]) + PAIR_RES_W'(track_residual[1]) + PAIR_RES_W'(track_residual[2]) + PAIR_RES_W'(track_residual[3]);

  logic [63:0]            slope_reduced_5;
  logic [1:0][TERM_W-1:0] angle_term;
  logic [PAIR_RES_W-1:0]  pair_residual;

  always_ff @(posedge stage_clk[0]) begin
    slope_reduced_5 <= slope_reduced_next;
    angle_term      <= angle_term_next;
    pair_residual   <= pair_residual_next;
  end

  // ==========================================================================
  // Stage 6: squares, residual cut and saturation
  // ==========================================================================

  // The cut registers may be read here directly because the cuts only
  // change while no pair is in flight.
  logic [1:0][SQUARE_W-1:0] square_next;
  logic [CUT_W-1:0]         residual_next;
  logic                     residual_pass_next;

  // Signed 11 x 11 squares, 1023^2 < 2^20
  for (genvar q = 0; q < 2; q++) begin : g_square
    logic signed [TERM_W-1:0] term;
    logic signed [SQUARE_W:0] product;

    assign term           = angle_term[q];
    assign product        = (SQUARE_W+1)'(term) * (SQUARE_W+1)'(term);
    assign square_next[q] = product[SQUARE_W-1:0];
  end

  assign residual_next      = (pair_residual > PAIR_RES_W'({CUT_W{1'b1}})) ? {CUT_W{1'b1}} : pair_residual[CUT_W-1:0];
  assign residual_pass_next = (pair_residual <= PAIR_RES_W'(res_cut));

  logic [63:0]              slope_reduced_6;
  logic [1:0][SQUARE_W-1:0] square;
  logic [CUT_W-1:0]         residual_6;
  logic                     residual_pass_6;

  always_ff @(posedge stage_clk[1]) begin
    slope_reduced_6 <= slope_reduced_5;
    square          <= square_next;
    residual_6      <= residual_next;
    residual_pass_6 <= residual_pass_next;
  end

  // ==========================================================================
  // Stage 7: angle cut
  // ==========================================================================

  logic [SQUARE_W:0] angle;
  logic              angle_pass_next;

  assign angle           = square[0] + square[1];
  assign angle_pass_next = (angle[SQUARE_W:1] <= angle_cut);

  logic [63:0]      slope_reduced_7;
  logic [CUT_W-1:0] residual_7;
  logic             residual_pass_7;
  logic             angle_pass_7;

  always_ff @(posedge stage_clk[2]) begin
    slope_reduced_7 <= slope_reduced_6;
    residual_7      <= residual_6;
    residual_pass_7 <= residual_pass_6;
    angle_pass_7    <= angle_pass_next;
  end

  // ==========================================================================
  // Stages 8 to 13: carry beside the divider
  // ==========================================================================

  logic [CARRY_W-1:0] carry_out;

  vtx_tile_delay #(
    .WIDTH (CARRY_W),
    .DEPTH (STAGES - 3)
  ) u_carry (
    .stage_clk (stage_clk[STAGES-1:3]),
    .data_in   ({slope_reduced_7, residual_7, residual_pass_7, angle_pass_7}),
    .data_out  (carry_out)
  );

  assign {slope_reduced, residual, residual_pass, angle_pass} = carry_out;

endmodule
