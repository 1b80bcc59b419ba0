// ============================================================================
// vtx_tile_fit.sv   Track sums, slopes and division operands
// ============================================================================

module vtx_tile_fit #(
  parameter int POS_W       = 16,
  parameter int INTERCEPT_W = 21,
  parameter int SLOPE_SUM_W = 19,
  parameter int BEND_SUM_W  = 18,
  parameter int BEND_DIFF_W = 19,
  parameter int SCALED_W    = 25,
  parameter int B_W         = 30,
  parameter int NUM_W       = 22,
  parameter int DEN_W       = 21,
  parameter int TRACK_RES_W = 21
) (
  input  logic [2:0]                  stage_clk,
  input  logic [8*POS_W-1:0]          electron,
  input  logic [8*POS_W-1:0]          positron,
  output logic [1:0][NUM_W-2:0]       num_mag,
  output logic [1:0][DEN_W-2:0]       den_mag,
  output logic [1:0]                  negative,
  output logic [3:0][B_W-1:0]         slope,
  output logic [3:0][TRACK_RES_W-1:0] track_residual
);

  // Track t is {arm, projection}: 0 electron x, 1 electron y, 2 positron x,
  // 3 positron y.
  localparam int TRACKS = 4;

  logic [2*8*POS_W-1:0] positions;

  assign positions = {positron, electron};

  // ==========================================================================
  // Stage 2: sums
  // ==========================================================================

  // T enters only through N = (5 T_p - 3 S_p) - (5 T_e - 3 S_e), so each
  // track keeps 5 T - 3 S (twenty times its fitted position at layer 0).

  // The residual measure is carried as d1 + d2 and d1 - d2 instead of d1 and
  // d2. With |a + b| + |a - b| = 2 max(|a|, |b|), the four terms of R pair up
  // into R = max(5 |d1 + d2|, |d1 - d2|) + max(5 |d1 + d2|, 3 |d1 - d2|).
  logic [TRACKS-1:0][INTERCEPT_W-1:0] intercept_next;
  logic [TRACKS-1:0][SLOPE_SUM_W-1:0] slope_sum_next;
  logic [TRACKS-1:0][BEND_SUM_W-1:0]  bend_sum_next;
  logic [TRACKS-1:0][BEND_DIFF_W-1:0] bend_diff_next;

  for (genvar t = 0; t < TRACKS; t++) begin : g_track
    vtx_tile_track #(
      .POS_W       (POS_W),
      .INTERCEPT_W (INTERCEPT_W),
      .SLOPE_SUM_W (SLOPE_SUM_W),
      .BEND_SUM_W  (BEND_SUM_W),
      .BEND_DIFF_W (BEND_DIFF_W)
    ) u_track (
      .positions (positions[t*4*POS_W +: 4*POS_W]),
      .intercept (intercept_next[t]),
      .slope_sum (slope_sum_next[t]),
      .bend_sum  (bend_sum_next[t]),
      .bend_diff (bend_diff_next[t])
    );
  end

  logic [TRACKS-1:0][INTERCEPT_W-1:0] intercept;
  logic [TRACKS-1:0][SLOPE_SUM_W-1:0] slope_sum;
  logic [TRACKS-1:0][BEND_SUM_W-1:0]  bend_sum;
  logic [TRACKS-1:0][BEND_DIFF_W-1:0] bend_diff;

  always_ff @(posedge stage_clk[0]) begin
    intercept <= intercept_next;
    slope_sum <= slope_sum_next;
    bend_sum  <= bend_sum_next;
    bend_diff <= bend_diff_next;
  end

  // ==========================================================================
  // Stage 3: operands, scaled slopes, curvature magnitudes
  // ==========================================================================

  logic [1:0][NUM_W-1:0]               num_next;
  logic [1:0][DEN_W-1:0]               den_next;
  logic [TRACKS-1:0][SCALED_W-1:0]     scaled_next;
  logic [TRACKS-1:0][BEND_SUM_W-2:0]   bend_sum_mag_next;
  logic [TRACKS-1:0][BEND_DIFF_W-2:0]  bend_diff_mag_next;

  // Division operands
  for (genvar q = 0; q < 2; q++) begin : g_operand
    logic signed [INTERCEPT_W-1:0] intercept_e;
    logic signed [INTERCEPT_W-1:0] intercept_p;
    logic signed [SLOPE_SUM_W-1:0] slope_sum_e;
    logic signed [SLOPE_SUM_W-1:0] slope_sum_p;
    logic signed [NUM_W-1:0]       num;
    logic signed [DEN_W-1:0]       den;

    assign intercept_e = intercept[q];
    assign intercept_p = intercept[2+q];
    assign slope_sum_e = slope_sum[q];
    assign slope_sum_p = slope_sum[2+q];

    assign num = NUM_W'(intercept_p) - NUM_W'(intercept_e);
    assign den = (DEN_W'(slope_sum_e) - DEN_W'(slope_sum_p)) <<< 1;

    assign num_next[q] = num;
    assign den_next[q] = den;
  end

  // Scaled slopes and curvature magnitudes
  for (genvar t = 0; t < TRACKS; t++) begin : g_scale
    logic signed [SCALED_W-1:0]    slope_sum_t;
    logic signed [SCALED_W-1:0]    scaled;
    logic signed [BEND_SUM_W-1:0]  bend_sum_t;
    logic signed [BEND_DIFF_W-1:0] bend_diff_t;

    assign slope_sum_t = SCALED_W'($signed(slope_sum[t]));
    assign bend_sum_t  = bend_sum[t];
    assign bend_diff_t = bend_diff[t];

    // 51 * S, the first factor of 13107 = 51 * 257
    assign scaled = (slope_sum_t <<< 5) + (slope_sum_t <<< 4) + (slope_sum_t <<< 1) + slope_sum_t;

    assign scaled_next[t]        = scaled;
    assign bend_sum_mag_next[t]  = (BEND_SUM_W-1)'(bend_sum_t[BEND_SUM_W-1] ? -bend_sum_t : bend_sum_t);
    assign bend_diff_mag_next[t] = (BEND_DIFF_W-1)'(bend_diff_t[BEND_DIFF_W-1] ? -bend_diff_t : bend_diff_t);
  end

  logic [1:0][NUM_W-1:0]              num;
  logic [1:0][DEN_W-1:0]              den;
  logic [TRACKS-1:0][SCALED_W-1:0]    scaled;
  logic [TRACKS-1:0][BEND_SUM_W-2:0]  bend_sum_mag;
  logic [TRACKS-1:0][BEND_DIFF_W-2:0] bend_diff_mag;

  always_ff @(posedge stage_clk[1]) begin
    num           <= num_next;
    den           <= den_next;
    scaled        <= scaled_next;
    bend_sum_mag  <= bend_sum_mag_next;
    bend_diff_mag <= bend_diff_mag_next;
  end

  // ==========================================================================
  // Stage 4: magnitudes, slopes, track residuals
  // ==========================================================================

  logic [1:0][NUM_W-2:0]               num_mag_next;
  logic [1:0][DEN_W-2:0]               den_mag_next;
  logic [1:0]                          negative_next;
  logic [TRACKS-1:0][B_W-1:0]          slope_next;
  logic [TRACKS-1:0][TRACK_RES_W-1:0]  track_residual_next;

  // Operand magnitudes and quotient sign
  for (genvar q = 0; q < 2; q++) begin : g_magnitude
    logic signed [NUM_W-1:0] num_q;
    logic signed [DEN_W-1:0] den_q;

    assign num_q = num[q];
    assign den_q = den[q];

    assign num_mag_next[q]  = (NUM_W-1)'(num_q[NUM_W-1] ? -num_q : num_q);
    assign den_mag_next[q]  = (DEN_W-1)'(den_q[DEN_W-1] ? -den_q : den_q);
    assign negative_next[q] = num_q[NUM_W-1] ^ den_q[DEN_W-1];
  end

  // Slopes and track residuals
  // R is 10 s when 5 s >= 3 d, 5 s + 3 d when 3 d > 5 s >= d, and 4 d
  // otherwise (s = |d1 + d2|, d = |d1 - d2|). The tests and the three
  // candidates are flat sums of s and d, so each is one adder deep. Their
  // terms are ordered so that no two sums begin with the same partial sum,
  // because synthesis would merge it into a shared carry chain in series.
  for (genvar t = 0; t < TRACKS; t++) begin : g_slope
    localparam int CMP_W = TRACK_RES_W + 1;

    logic signed [SCALED_W-1:0] scaled_t;
    logic signed [B_W+2:0]      product;
    logic signed [CMP_W-1:0]    sigma;
    logic signed [CMP_W-1:0]    delta;
    logic signed [CMP_W-1:0]    over_three;
    logic signed [CMP_W-1:0]    over_one;

    // 257 * (51 * S), then >>> 3
    assign scaled_t = scaled[t];
    assign product  = (B_W+3)'(scaled_t) + ((B_W+3)'(scaled_t) <<< 8);

    assign slope_next[t] = product[B_W+2:3];

    assign sigma      = CMP_W'({1'b0, bend_sum_mag[t]});
    assign delta      = CMP_W'({1'b0, bend_diff_mag[t]});
    assign over_three = (sigma <<< 2) - (delta <<< 1) + sigma - delta;
    assign over_one   = (sigma <<< 2) - delta + sigma;

    always_comb begin
      if (!over_three[CMP_W-1]) begin
        track_residual_next[t] = TRACK_RES_W'((sigma <<< 3) + (sigma <<< 1));
      end else if (!over_one[CMP_W-1]) begin
        track_residual_next[t] = TRACK_RES_W'((sigma <<< 2) + (delta <<< 1) + sigma + delta);
      end else begin
        track_residual_next[t] = TRACK_RES_W'(delta <<< 2);
      end
    end
  end

  always_ff @(posedge stage_clk[2]) begin
    num_mag        <= num_mag_next;
    den_mag        <= den_mag_next;
    negative       <= negative_next;
    slope          <= slope_next;
    track_residual <= track_residual_next;
  end

endmodule
