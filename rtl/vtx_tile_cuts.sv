// ============================================================================
// vtx_tile_cuts.sv   Vertex position, agreement cut and pass flag
// ============================================================================

module vtx_tile_cuts #(
  parameter int QUOTIENT_W = 18,
  parameter int Z_W        = 19,
  parameter int CUT_W      = 20
) (
  input  logic [1:0]                 stage_clk,
  input  logic [1:0][QUOTIENT_W-1:0] quotient,
  input  logic [1:0]                 negative,
  input  logic [1:0]                 no_vertex,
  input  logic                       residual_pass,
  input  logic                       angle_pass,
  input  logic [CUT_W-1:0]           agree_cut,
  output logic signed [Z_W-1:0]      z,
  output logic                       pass
);

  // ==========================================================================
  // Stage 14: signed positions, their difference and sum
  // ==========================================================================

  // The negation -Q = ~Q + 1 is folded into the sums, so the difference
  // and the sum are each one adder deep. They start with different partial
  // sums to keep synthesis from sharing one in series.
  logic signed [Z_W:0] ones_x;
  logic signed [Z_W:0] ones_y;
  logic signed [Z_W:0] carry_x;
  logic signed [Z_W:0] carry_y;
  logic signed [Z_W:0] z_diff_next;
  logic signed [Z_W:0] z_sum_next;

  assign ones_x  = (Z_W+1)'($signed({negative[0], quotient[0] ^ {QUOTIENT_W{negative[0]}}}));
  assign ones_y  = (Z_W+1)'($signed({negative[1], quotient[1] ^ {QUOTIENT_W{negative[1]}}}));
  assign carry_x = (Z_W+1)'({1'b0, negative[0]});
  assign carry_y = (Z_W+1)'({1'b0, negative[1]});

  assign z_diff_next = ones_x - ones_y + carry_x - carry_y;
  assign z_sum_next  = ones_x + ones_y + carry_x + carry_y;

  logic signed [Z_W:0] z_diff;
  logic signed [Z_W:0] z_sum;
  logic                vertex;
  logic                early_pass;

  always_ff @(posedge stage_clk[0]) begin
    z_diff     <= z_diff_next;
    z_sum      <= z_sum_next;
    vertex     <= !no_vertex[0] && !no_vertex[1];
    early_pass <= residual_pass && angle_pass;
  end

  // ==========================================================================
  // Stage 15: agreement cut and pair position
  // ==========================================================================

  // |diff| <= cut is tested as two parallel bounds on the signed difference.
  logic signed [CUT_W+1:0] cut;
  logic signed [CUT_W+1:0] diff;
  logic signed [CUT_W+1:0] above;
  logic signed [CUT_W+1:0] below;
  logic                    agree;

  assign cut   = (CUT_W+2)'({1'b0, agree_cut});
  assign diff  = (CUT_W+2)'(z_diff);
  assign above = cut - diff;
  assign below = cut + diff;
  assign agree = vertex && !above[CUT_W+1] && !below[CUT_W+1];

  always_ff @(posedge stage_clk[1]) begin
    z    <= vertex ? z_sum[Z_W:1] : '0;
    pass <= early_pass && agree;
  end

endmodule
