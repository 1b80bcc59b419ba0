// ============================================================================
// cells_sequential.v   Functional models of the kit's flops, latches and
//                      clock gates for the scan and power simulations
// ============================================================================
// The combinational cells are generated from the kit's typical Liberty at
// build time (scripts.mk); these are the cells whose function the Liberty
// gives as ff, latch or clock gate groups. Each model follows the kit's own
// Verilog model in two states: reset and set act at once and hold while
// asserted, set wins over reset, and a latch with reset is cleared whatever
// its gate. scripts/cells_check.py compares every model with the kit's.
//
// The models have no delays. Flops take their data with nonblocking
// assignments, so a flop behind a clock gate or deeper in the clock tree
// takes the value from before the edge, as every other flop does. Without
// delays Verilator can also build a hardened block once and use it in
// every instance (hierarchical Verilation), which it cannot with delays.
`timescale 1ns/1ps

// ============================================================================
// Flip-flops
// ============================================================================
module sg13g2_dfrbp_1 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dfrbp_2 (Q, Q_N, CLK, D, RESET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dfrbpq_1 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign Q = state;
endmodule

module sg13g2_dfrbpq_2 (Q, CLK, D, RESET_B);
  output Q;
  input  CLK, D, RESET_B;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= D;
  assign Q = state;
endmodule

module sg13g2_sdfrbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_sdfrbp_2 (Q, Q_N, CLK, D, RESET_B, SCD, SCE);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_sdfrbpq_1 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign Q = state;
endmodule

module sg13g2_sdfrbpq_2 (Q, CLK, D, RESET_B, SCD, SCE);
  output Q;
  input  CLK, D, RESET_B, SCD, SCE;
  reg    state;
  always @(posedge CLK or negedge RESET_B)
    if (!RESET_B) state <= 1'b0;
    else          state <= SCE ? SCD : D;
  assign Q = state;
endmodule

// Set wins; reset takes over when set is released while reset is held.
module sg13g2_sdfbbp_1 (Q, Q_N, CLK, D, RESET_B, SCD, SCE, SET_B);
  output Q, Q_N;
  input  CLK, D, RESET_B, SCD, SCE, SET_B;
  reg    state;
  wire   set   = !SET_B;
  wire   reset = !RESET_B && SET_B;
  always @(posedge CLK or posedge set or posedge reset)
    if (set)        state <= 1'b1;
    else if (reset) state <= 1'b0;
    else            state <= SCE ? SCD : D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

// ============================================================================
// Latches
// ============================================================================
module sg13g2_dlhq_1 (Q, D, GATE);
  output Q;
  input  D, GATE;
  reg    state;
  always @*
    if (GATE) state = D;
  assign Q = state;
endmodule

module sg13g2_dlhr_1 (Q, Q_N, D, GATE, RESET_B);
  output Q, Q_N;
  input  D, GATE, RESET_B;
  reg    state;
  always @*
    if (!RESET_B)  state = 1'b0;
    else if (GATE) state = D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dlhrq_1 (Q, D, GATE, RESET_B);
  output Q;
  input  D, GATE, RESET_B;
  reg    state;
  always @*
    if (!RESET_B)  state = 1'b0;
    else if (GATE) state = D;
  assign Q = state;
endmodule

module sg13g2_dllr_1 (Q, Q_N, D, GATE_N, RESET_B);
  output Q, Q_N;
  input  D, GATE_N, RESET_B;
  reg    state;
  always @*
    if (!RESET_B)     state = 1'b0;
    else if (!GATE_N) state = D;
  assign Q   = state;
  assign Q_N = ~state;
endmodule

module sg13g2_dllrq_1 (Q, D, GATE_N, RESET_B);
  output Q;
  input  D, GATE_N, RESET_B;
  reg    state;
  always @*
    if (!RESET_B)     state = 1'b0;
    else if (!GATE_N) state = D;
  assign Q = state;
endmodule

// ============================================================================
// Clock gates
// ============================================================================
// The enable is caught while the clock is low and gates its high phase.
module sg13g2_lgcp_1 (GCLK, CLK, GATE);
  output GCLK;
  input  CLK, GATE;
  reg    enable;
  always @*
    if (!CLK) enable = GATE;
  assign GCLK = CLK & enable;
endmodule

module sg13g2_slgcp_1 (GCLK, GATE, CLK, SCE);
  output GCLK;
  input  GATE, CLK, SCE;
  reg    enable;
  always @*
    if (!CLK) enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule
