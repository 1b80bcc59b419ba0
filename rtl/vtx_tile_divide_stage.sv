// ============================================================================
// vtx_tile_divide_stage.sv   Two quotient bits of the vertex division
// ============================================================================

module vtx_tile_divide_stage #(
  parameter int REMAINDER_W = 20,
  parameter int DIVIDEND_W  = 8,
  parameter int QUOTIENT_W  = 18
) (
  input  logic                   clk,
  input  logic [REMAINDER_W-1:0] remainder_in,
  input  logic [REMAINDER_W-1:0] divisor_in,
  input  logic [DIVIDEND_W-1:0]  dividend_in,
  input  logic [QUOTIENT_W-1:0]  quotient_in,
  input  logic                   negative_in,
  input  logic                   no_vertex_in,
  output logic [REMAINDER_W-1:0] remainder_out,
  output logic [REMAINDER_W-1:0] divisor_out,
  output logic [DIVIDEND_W-1:0]  dividend_out,
  output logic [QUOTIENT_W-1:0]  quotient_out,
  output logic                   negative_out,
  output logic                   no_vertex_out
);

  // Two restoring steps merged into one radix-4 step. The trial value is
  // compared with 1, 2 and 3 times the divisor in parallel, which keeps a
  // single carry chain in the stage instead of two in series. The remainder
  // stays below the divisor for every pair with a vertex, and pairs without
  // one run through with meaningless bits.
  //
  // The triple is summed in a different order from the other two, because
  // synthesis would otherwise share trial - 2 D and put two adders in series.
  localparam int TRIAL_W = REMAINDER_W + 2;

  logic        [TRIAL_W-1:0] trial;
  logic signed [TRIAL_W:0]   trial_wide;
  logic signed [TRIAL_W:0]   divisor_wide;
  logic signed [TRIAL_W:0]   less_one;
  logic signed [TRIAL_W:0]   less_two;
  logic signed [TRIAL_W:0]   less_three;

  assign trial        = {remainder_in, dividend_in[DIVIDEND_W-1 -: 2]};
  assign trial_wide   = $signed({1'b0, trial});
  assign divisor_wide = $signed({3'b000, divisor_in});

  assign less_one   = trial_wide - divisor_wide;
  assign less_two   = trial_wide - (divisor_wide <<< 1);
  assign less_three = -(divisor_wide <<< 1) - divisor_wide + trial_wide;

  // Quotient digit and new remainder
  logic [1:0]             digit;
  logic [REMAINDER_W-1:0] remainder_next;

  always_comb begin
    if (!less_three[TRIAL_W]) begin
      digit          = 2'd3;
      remainder_next = less_three[REMAINDER_W-1:0];
    end else if (!less_two[TRIAL_W]) begin
      digit          = 2'd2;
      remainder_next = less_two[REMAINDER_W-1:0];
    end else if (!less_one[TRIAL_W]) begin
      digit          = 2'd1;
      remainder_next = less_one[REMAINDER_W-1:0];
    end else begin
      digit          = 2'd0;
      remainder_next = trial[REMAINDER_W-1:0];
    end
  end

  // Stage register
  always_ff @(posedge clk) begin
    remainder_out <= remainder_next;
    divisor_out   <= divisor_in;
    dividend_out  <= {dividend_in[DIVIDEND_W-3:0], 2'b00};
    quotient_out  <= {quotient_in[QUOTIENT_W-3:0], digit};
    negative_out  <= negative_in;
    no_vertex_out <= no_vertex_in;
  end

endmodule
