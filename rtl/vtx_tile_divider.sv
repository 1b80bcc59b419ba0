// ============================================================================
// vtx_tile_divider.sv   Pipelined vertex quotient for both projections
// ============================================================================

module vtx_tile_divider #(
  parameter int NUM_MAG_W  = 21,
  parameter int DEN_MAG_W  = 20,
  parameter int QUOTIENT_W = 18
) (
  input  logic [QUOTIENT_W/2-1:0]     stage_clk,
  input  logic [1:0][NUM_MAG_W-1:0]   num_mag,
  input  logic [1:0][DEN_MAG_W-1:0]   den_mag,
  input  logic [1:0]                  negative_in,
  output logic [1:0][QUOTIENT_W-1:0]  quotient,
  output logic [1:0]                  negative_out,
  output logic [1:0]                  no_vertex_out
);

  // floor(|N| * 1024 / |D|) by long division of |N| * 2^10. The leading bits
  // |N| >> 8 form the first remainder, and the low 8 bits of |N| and then
  // ten zeros are shifted in.
  localparam int STAGES      = QUOTIENT_W / 2;
  localparam int DIVIDEND_W  = 8;
  localparam int REMAINDER_W = DEN_MAG_W;

  for (genvar q = 0; q < 2; q++) begin : g_projection
    logic [REMAINDER_W-1:0] remainder [STAGES+1];
    logic [REMAINDER_W-1:0] divisor   [STAGES+1];
    logic [DIVIDEND_W-1:0]  dividend  [STAGES+1];
    logic [QUOTIENT_W-1:0]  partial   [STAGES+1];
    logic                   negative  [STAGES+1];
    logic                   no_vertex [STAGES+1];

    assign remainder[0] = REMAINDER_W'(num_mag[q] >> DIVIDEND_W);
    assign divisor[0]   = den_mag[q];
    assign dividend[0]  = num_mag[q][DIVIDEND_W-1:0];
    assign partial[0]   = '0;
    assign negative[0]  = negative_in[q];

    // Range check beside the first stage
    // |N| >= 256 |D| is the same test as (|N| >> 8) >= |D| because 256 |D| is
    // a multiple of 256. A zero divisor fails it as well.
    assign no_vertex[0] = (remainder[0] >= divisor[0]);

    for (genvar s = 0; s < STAGES; s++) begin : g_stage
      vtx_tile_divide_stage #(
        .REMAINDER_W (REMAINDER_W),
        .DIVIDEND_W  (DIVIDEND_W),
        .QUOTIENT_W  (QUOTIENT_W)
      ) u_stage (
        .clk           (stage_clk[s]),
        .remainder_in  (remainder[s]),
        .divisor_in    (divisor[s]),
        .dividend_in   (dividend[s]),
        .quotient_in   (partial[s]),
        .negative_in   (negative[s]),
        .no_vertex_in  (no_vertex[s]),
        .remainder_out (remainder[s+1]),
        .divisor_out   (divisor[s+1]),
        .dividend_out  (dividend[s+1]),
        .quotient_out  (partial[s+1]),
        .negative_out  (negative[s+1]),
        .no_vertex_out (no_vertex[s+1])
      );
    end

    assign quotient[q]      = partial[STAGES];
    assign negative_out[q]  = negative[STAGES];
    assign no_vertex_out[q] = no_vertex[STAGES];
  end

endmodule
