// ============================================================================
// vtx_tile_track.sv   Fixed-weight sums of one track projection
// ============================================================================

module vtx_tile_track #(
  parameter int POS_W       = 16,
  parameter int INTERCEPT_W = 21,
  parameter int SLOPE_SUM_W = 19,
  parameter int BEND_SUM_W  = 18,
  parameter int BEND_DIFF_W = 19
) (
  input  logic        [4*POS_W-1:0]     positions,
  output logic signed [INTERCEPT_W-1:0] intercept,
  output logic signed [SLOPE_SUM_W-1:0] slope_sum,
  output logic signed [BEND_SUM_W-1:0]  bend_sum,
  output logic signed [BEND_DIFF_W-1:0] bend_diff
);

  logic signed [POS_W-1:0] v0;
  logic signed [POS_W-1:0] v1;
  logic signed [POS_W-1:0] v2;
  logic signed [POS_W-1:0] v3;

  assign v0 = positions[0*POS_W +: POS_W];
  assign v1 = positions[1*POS_W +: POS_W];
  assign v2 = positions[2*POS_W +: POS_W];
  assign v3 = positions[3*POS_W +: POS_W];

  // Each output is one flat sum of the positions, so that it maps onto a
  // carry-save tree with a single carry-propagate adder.
  logic signed [INTERCEPT_W-1:0] w0;
  logic signed [INTERCEPT_W-1:0] w1;
  logic signed [INTERCEPT_W-1:0] w2;
  logic signed [INTERCEPT_W-1:0] w3;

  assign w0 = INTERCEPT_W'(v0);
  assign w1 = INTERCEPT_W'(v1);
  assign w2 = INTERCEPT_W'(v2);
  assign w3 = INTERCEPT_W'(v3);

  // 5 T - 3 S = 14 v0 + 8 v1 + 2 v2 - 4 v3, and S
  assign intercept = (w0 <<< 4) - (w0 <<< 1) + (w1 <<< 3) + (w2 <<< 1) - (w3 <<< 2);
  assign slope_sum = SLOPE_SUM_W'((w3 <<< 1) + w3 + w2 - w1 - (w0 <<< 1) - w0);

  // Curvature d1 + d2 and d1 - d2
  assign bend_sum  = BEND_SUM_W'(w0 - w1 - w2 + w3);
  assign bend_diff = BEND_DIFF_W'(w0 - (w1 <<< 1) - w1 + (w2 <<< 1) + w2 - w3);

endmodule
