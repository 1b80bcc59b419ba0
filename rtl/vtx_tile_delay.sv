// ============================================================================
// vtx_tile_delay.sv   Gated register delay line
// ============================================================================

module vtx_tile_delay #(
  parameter int WIDTH = 1,
  parameter int DEPTH = 1
) (
  input  logic [DEPTH-1:0] stage_clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  for (genvar k = 0; k < DEPTH; k++) begin : g_stage
    logic [WIDTH-1:0] data;

    if (k == 0) begin : g_first
      always_ff @(posedge stage_clk[k]) begin
        data <= data_in;
      end
    end else begin : g_next
      always_ff @(posedge stage_clk[k]) begin
        data <= g_stage[k-1].data;
      end
    end
  end

  assign data_out = g_stage[DEPTH-1].data;

endmodule
