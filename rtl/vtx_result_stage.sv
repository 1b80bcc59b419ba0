// ============================================================================
// vtx_result_stage.sv   Best-so-far stage of a result chain
// ============================================================================

module vtx_result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        up_valid,
  input  logic [3:0]  up_tag,
  input  logic [5:0]  up_index,
  input  logic [19:0] up_residual,
  input  logic [18:0] up_z,
  input  logic [63:0] up_slope,

  input  logic        tile_valid,
  input  logic [3:0]  tile_tag,
  input  logic [5:0]  tile_index,
  input  logic        tile_pass,
  input  logic [19:0] tile_residual,
  input  logic [18:0] tile_z,
  input  logic [63:0] tile_slope,

  output logic        out_valid,
  output logic [3:0]  out_tag,
  output logic [5:0]  out_index,
  output logic [19:0] out_residual,
  output logic [18:0] out_z,
  output logic [63:0] out_slope
);

  // Failing results are dropped here
  logic tile_ok;
  logic tile_wins;
  logic result_clk;

  assign tile_ok   = tile_valid && tile_pass;
  assign tile_wins = tile_ok && (!up_valid || ({tile_residual, tile_index} < {up_residual, up_index}));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= up_valid || tile_ok;
    end
  end

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (up_valid || tile_ok),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (tile_wins) begin
      out_tag      <= tile_tag;
      out_index    <= tile_index;
      out_residual <= tile_residual;
      out_z        <= tile_z;
      out_slope    <= tile_slope;
    end else begin
      out_tag      <= up_tag;
      out_index    <= up_index;
      out_residual <= up_residual;
      out_z        <= up_z;
      out_slope    <= up_slope;
    end
  end

endmodule
