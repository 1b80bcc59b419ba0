// ============================================================================
// vtx_hit_buffer.sv   Hit store, one SRAM per layer and projection
// ============================================================================

// Buffer lp = 2 * layer + projection is instance u_hit_buffer_<layer><x|y>.
// A read granted in cycle g returns rd_valid and rd_data in cycle g + 3.

module vtx_hit_buffer (
  input  logic         clk,
  input  logic         rst_n_clear,
  input  logic         rst_n_early,
  input  logic         scan_en,

  input  logic [1:0]   wr_valid,
  input  logic [5:0]   wr_lp,
  input  logic [15:0]  wr_addr,
  input  logic [63:0]  wr_data,

  input  logic [7:0]   rd_req,
  input  logic [63:0]  rd_addr,
  output logic [7:0]   rd_grant,
  output logic [7:0]   rd_valid,
  output logic [255:0] rd_data
);

  logic [7:0]  a_men_q;
  logic [7:0]  a_wen_q;
  logic [7:0]  b_men_q;
  logic [7:0]  b_wen_q;
  logic [7:0]  b_ren_q;
  logic [7:0]  a_addr_q [8];
  logic [7:0]  b_addr_q [8];
  logic [31:0] a_din_q [8];
  logic [31:0] b_din_q [8];
  logic [31:0] b_dout [8];
  logic [31:0] a_dout_unused [8];
  logic [7:0]  read_stage;
  logic        control_clk;

  // Control clock
  // The macro enables and read flags are all low, and stay low, unless a
  // write or read request is present or one of them is still high.
  vtx_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (!rst_n_early || !rst_n_clear || (wr_valid != 2'b00) || (rd_req != 8'd0)
                || (a_men_q != 8'd0) || (b_men_q != 8'd0) || (read_stage != 8'd0) || (rd_valid != 8'd0)),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  for (genvar lp = 0; lp < 8; lp++) begin : g_port
    logic lane_0;
    logic lane_1;
    logic a_write;
    logic b_write;
    logic b_read;
    logic a_clk;
    logic b_clk;
    logic out_clk;
    logic [31:0] read_data;

    // Port selection
    // Lane 0 writes on port A. Lane 1 writes on port A when lane 0 goes
    // elsewhere, and on port B when both lanes write this buffer, which
    // then refuses the read for that cycle.
    assign lane_0  = wr_valid[0] && wr_lp[2:0] == 3'(lp);
    assign lane_1  = wr_valid[1] && wr_lp[5:3] == 3'(lp);
    assign a_write = lane_0 || lane_1;
    assign b_write = lane_0 && lane_1;
    assign b_read  = rd_req[lp] && !b_write;

    assign rd_grant[lp] = b_read;

    // Macro inputs
    // Registers without reset, forced idle while rst_n_early is low.
    always_ff @(posedge control_clk) begin
      a_men_q[lp] <= rst_n_early && a_write;
      a_wen_q[lp] <= rst_n_early && a_write;
      b_men_q[lp] <= rst_n_early && (b_write || b_read);
      b_wen_q[lp] <= rst_n_early && b_write;
      b_ren_q[lp] <= rst_n_early && b_read;
    end

    vtx_clock_gate u_gate_a (
      .clk       (clk),
      .enable    (rst_n_early && a_write),
      .scan_en   (scan_en),
      .gated_clk (a_clk)
    );

    vtx_clock_gate u_gate_b (
      .clk       (clk),
      .enable    (rst_n_early && (b_write || b_read)),
      .scan_en   (scan_en),
      .gated_clk (b_clk)
    );

    logic [7:0]  a_addr;
    logic [31:0] a_din;
    logic [7:0]  b_addr;
    logic [31:0] b_din;

    always_ff @(posedge a_clk) begin
      a_addr <= lane_0 ? wr_addr[7:0] : wr_addr[15:8];
      a_din  <= lane_0 ? wr_data[31:0] : wr_data[63:32];
    end

    always_ff @(posedge b_clk) begin
      b_addr <= b_write ? wr_addr[15:8] : rd_addr[8 * lp +: 8];
      b_din  <= wr_data[63:32];
    end

    assign a_addr_q[lp] = a_addr;
    assign a_din_q[lp]  = a_din;
    assign b_addr_q[lp] = b_addr;
    assign b_din_q[lp]  = b_din;

    // Output register, next to the macro
    vtx_clock_gate u_gate_out (
      .clk       (clk),
      .enable    (read_stage[lp]),
      .scan_en   (scan_en),
      .gated_clk (out_clk)
    );

    always_ff @(posedge out_clk) begin
      read_data <= b_dout[lp];
    end

    assign rd_data[32 * lp +: 32] = read_data;
  end

  always_ff @(posedge control_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      read_stage <= 8'd0;
      rd_valid   <= 8'd0;
    end else begin
      read_stage <= b_ren_q;
      rd_valid   <= read_stage;
    end
  end

  // ==========================================================================
  // Buffers
  // ==========================================================================

  // Port A only writes.
  vtx_sram_2p_256x32 u_hit_buffer_0x (
    .clk    (clk),
    .a_men  (a_men_q[0]),
    .a_wen  (a_wen_q[0]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[0]),
    .a_din  (a_din_q[0]),
    .a_dout (a_dout_unused[0]),
    .b_men  (b_men_q[0]),
    .b_wen  (b_wen_q[0]),
    .b_ren  (b_ren_q[0]),
    .b_addr (b_addr_q[0]),
    .b_din  (b_din_q[0]),
    .b_dout (b_dout[0])
  );

  vtx_sram_2p_256x32 u_hit_buffer_0y (
    .clk    (clk),
    .a_men  (a_men_q[1]),
    .a_wen  (a_wen_q[1]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[1]),
    .a_din  (a_din_q[1]),
    .a_dout (a_dout_unused[1]),
    .b_men  (b_men_q[1]),
    .b_wen  (b_wen_q[1]),
    .b_ren  (b_ren_q[1]),
    .b_addr (b_addr_q[1]),
    .b_din  (b_din_q[1]),
    .b_dout (b_dout[1])
  );

  vtx_sram_2p_256x32 u_hit_buffer_1x (
    .clk    (clk),
    .a_men  (a_men_q[2]),
    .a_wen  (a_wen_q[2]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[2]),
    .a_din  (a_din_q[2]),
    .a_dout (a_dout_unused[2]),
    .b_men  (b_men_q[2]),
    .b_wen  (b_wen_q[2]),
    .b_ren  (b_ren_q[2]),
    .b_addr (b_addr_q[2]),
    .b_din  (b_din_q[2]),
    .b_dout (b_dout[2])
  );

  vtx_sram_2p_256x32 u_hit_buffer_1y (
    .clk    (clk),
    .a_men  (a_men_q[3]),
    .a_wen  (a_wen_q[3]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[3]),
    .a_din  (a_din_q[3]),
    .a_dout (a_dout_unused[3]),
    .b_men  (b_men_q[3]),
    .b_wen  (b_wen_q[3]),
    .b_ren  (b_ren_q[3]),
    .b_addr (b_addr_q[3]),
    .b_din  (b_din_q[3]),
    .b_dout (b_dout[3])
  );

  vtx_sram_2p_256x32 u_hit_buffer_2x (
    .clk    (clk),
    .a_men  (a_men_q[4]),
    .a_wen  (a_wen_q[4]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[4]),
    .a_din  (a_din_q[4]),
    .a_dout (a_dout_unused[4]),
    .b_men  (b_men_q[4]),
    .b_wen  (b_wen_q[4]),
    .b_ren  (b_ren_q[4]),
    .b_addr (b_addr_q[4]),
    .b_din  (b_din_q[4]),
    .b_dout (b_dout[4])
  );

  vtx_sram_2p_256x32 u_hit_buffer_2y (
    .clk    (clk),
    .a_men  (a_men_q[5]),
    .a_wen  (a_wen_q[5]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[5]),
    .a_din  (a_din_q[5]),
    .a_dout (a_dout_unused[5]),
    .b_men  (b_men_q[5]),
    .b_wen  (b_wen_q[5]),
    .b_ren  (b_ren_q[5]),
    .b_addr (b_addr_q[5]),
    .b_din  (b_din_q[5]),
    .b_dout (b_dout[5])
  );

  vtx_sram_2p_256x32 u_hit_buffer_3x (
    .clk    (clk),
    .a_men  (a_men_q[6]),
    .a_wen  (a_wen_q[6]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[6]),
    .a_din  (a_din_q[6]),
    .a_dout (a_dout_unused[6]),
    .b_men  (b_men_q[6]),
    .b_wen  (b_wen_q[6]),
    .b_ren  (b_ren_q[6]),
    .b_addr (b_addr_q[6]),
    .b_din  (b_din_q[6]),
    .b_dout (b_dout[6])
  );

  vtx_sram_2p_256x32 u_hit_buffer_3y (
    .clk    (clk),
    .a_men  (a_men_q[7]),
    .a_wen  (a_wen_q[7]),
    .a_ren  (1'b0),
    .a_addr (a_addr_q[7]),
    .a_din  (a_din_q[7]),
    .a_dout (a_dout_unused[7]),
    .b_men  (b_men_q[7]),
    .b_wen  (b_wen_q[7]),
    .b_ren  (b_ren_q[7]),
    .b_addr (b_addr_q[7]),
    .b_din  (b_din_q[7]),
    .b_dout (b_dout[7])
  );

endmodule
