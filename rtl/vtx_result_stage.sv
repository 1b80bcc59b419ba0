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

  // ==========================================================================
  // Input registers
  // ==========================================================================

  // Both inputs arrive over long wires, so each is registered at this stage
  // before the comparison. Failing tile results are dropped here.
  logic        tile_ok;
  logic        valid_clk;
  logic        up_clk;
  logic        tile_clk;
  logic        up_valid_q;
  logic [3:0]  up_tag_q;
  logic [5:0]  up_index_q;
  logic [19:0] up_residual_q;
  logic [18:0] up_z_q;
  logic [63:0] up_slope_q;
  logic        tile_valid_q;
  logic [3:0]  tile_tag_q;
  logic [5:0]  tile_index_q;
  logic [19:0] tile_residual_q;
  logic [18:0] tile_z_q;
  logic [63:0] tile_slope_q;

  assign tile_ok = tile_valid && tile_pass;

  // Valid flags, moving only while a result is on the way
  vtx_clock_gate u_valid_gate (
    .clk       (clk),
    .enable    (!rst_n || up_valid || tile_ok || up_valid_q || tile_valid_q || out_valid),
    .scan_en   (scan_en),
    .gated_clk (valid_clk)
  );

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      up_valid_q   <= 1'b0;
      tile_valid_q <= 1'b0;
    end else begin
      up_valid_q   <= up_valid;
      tile_valid_q <= tile_ok;
    end
  end

  vtx_clock_gate u_up_gate (
    .clk       (clk),
    .enable    (up_valid),
    .scan_en   (scan_en),
    .gated_clk (up_clk)
  );

  always_ff @(posedge up_clk) begin
    up_tag_q      <= up_tag;
    up_index_q    <= up_index;
    up_residual_q <= up_residual;
    up_z_q        <= up_z;
    up_slope_q    <= up_slope;
  end

  vtx_clock_gate u_tile_gate (
    .clk       (clk),
    .enable    (tile_ok),
    .scan_en   (scan_en),
    .gated_clk (tile_clk)
  );

  always_ff @(posedge tile_clk) begin
    tile_tag_q      <= tile_tag;
    tile_index_q    <= tile_index;
    tile_residual_q <= tile_residual;
    tile_z_q        <= tile_z;
    tile_slope_q    <= tile_slope;
  end

  // ==========================================================================
  // Comparison
  // ==========================================================================

  logic tile_wins;
  logic result_clk;

  assign tile_wins = tile_valid_q
                  && (!up_valid_q || ({tile_residual_q, tile_index_q} < {up_residual_q, up_index_q}));

  always_ff @(posedge valid_clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= up_valid_q || tile_valid_q;
    end
  end

  vtx_clock_gate u_gate (
    .clk       (clk),
    .enable    (up_valid_q || tile_valid_q),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    if (tile_wins) begin
      out_tag      <= tile_tag_q;
      out_index    <= tile_index_q;
      out_residual <= tile_residual_q;
      out_z        <= tile_z_q;
      out_slope    <= tile_slope_q;
    end else begin
      out_tag      <= up_tag_q;
      out_index    <= up_index_q;
      out_residual <= up_residual_q;
      out_z        <= up_z_q;
      out_slope    <= up_slope_q;
    end
  end

endmodule
