// ============================================================================
// vtx_clock_gate.sv   Latch-based clock gate wrapper
// ============================================================================

module vtx_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  // The cell latches GATE or SCE while CLK is low, so scan shift always
  // sees a running clock.
  sg13g2_slgcp_1 u_gate (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (scan_en),
    .GCLK (gated_clk)
  );

endmodule
