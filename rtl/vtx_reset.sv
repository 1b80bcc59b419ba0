// ============================================================================
// vtx_reset.sv   Reset register chain and test-mode bypass
// ============================================================================

module vtx_reset #(
  parameter int STAGES = 3
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_n_early,
  output logic rst_n_clear,
  output logic released
);

  logic [STAGES-1:0] stage;
  logic              early;

  // Register chain
  // The pin is synchronous to clk, so the chain needs no reset of its own.
  // A low pulse of one cycle travels down the chain unchanged. With a single
  // stage the early copy is the input itself, which the driving reset tree
  // has already registered.
  generate
    if (STAGES == 1) begin : g_single
      always_ff @(posedge clk) begin
        stage <= rst_n;
      end

      assign early = rst_n;
    end else begin : g_chain
      always_ff @(posedge clk) begin
        stage <= {stage[STAGES-2:0], rst_n};
      end

      assign early = stage[STAGES-2];
    end
  endgenerate

  // Outputs
  // In test mode both resets follow the pin, so scan shift through the
  // chain registers never clears the logic.
  assign rst_n_early = test_mode ? rst_n : early;
  assign rst_n_clear = test_mode ? rst_n : stage[STAGES-1];
  assign released    = &stage;

endmodule
