// ============================================================================
// vtx_output.sv   Output queues and trigger stream
// ============================================================================

module vtx_output #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n_clear,
  input  logic        rst_n,
  input  logic        released,
  input  logic        scan_en,

  input  logic        prim_valid,
  output logic        prim_ready,
  input  logic [63:0] prim_data,

  input  logic        rb_reserve,
  input  logic        rb_push,
  input  logic [63:0] rb_data,
  output logic [2:0]  rb_credit,

  output logic [63:0] trig_out_data,
  output logic        trig_out_valid,
  input  logic        trig_out_ready
);

  localparam int PTR_BITS = $clog2(DEPTH);

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [1:0]          queue_push;
  logic [1:0]          queue_pop;
  logic [1:0]          queue_empty;
  logic [63:0]         queue_head [2];
  logic [63:0]         queue_in [2];
  logic [PTR_BITS:0]   queue_count [2];
  logic                control_clk;

  // Queue 0 holds trigger primitives, queue 1 read-back words.
  assign prim_ready    = queue_count[0] != (PTR_BITS + 1)'(DEPTH);
  assign queue_push[0] = prim_valid && prim_ready;
  assign queue_push[1] = rb_push;
  assign queue_in[0]   = prim_data;
  assign queue_in[1]   = rb_data;

  // Pointers, counts, credit and the valid flag only move while a word is
  // queued, offered, reserved or held at the output.
  vtx_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (!rst_n_clear || prim_valid || rb_reserve || rb_push || queue_count[0] != '0 || queue_count[1] != '0
                || trig_out_valid),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  for (genvar q = 0; q < 2; q++) begin : g_queue
    logic [63:0]         entry [DEPTH];
    logic [PTR_BITS-1:0] write_ptr;
    logic [PTR_BITS-1:0] read_ptr;

    for (genvar i = 0; i < DEPTH; i++) begin : g_entry
      logic entry_clk;

      vtx_clock_gate u_gate (
        .clk       (clk),
        .enable    (queue_push[q] && write_ptr == PTR_BITS'(i)),
        .scan_en   (scan_en),
        .gated_clk (entry_clk)
      );

      logic [63:0] word;

      always_ff @(posedge entry_clk) begin
        word <= queue_in[q];
      end

      assign entry[i] = word;
    end

    always_ff @(posedge control_clk or negedge rst_n_clear) begin
      if (!rst_n_clear) begin
        write_ptr      <= '0;
        read_ptr       <= '0;
        queue_count[q] <= '0;
      end else begin
        if (queue_push[q]) begin
          write_ptr <= write_ptr + PTR_BITS'(1);
        end
        if (queue_pop[q]) begin
          read_ptr <= read_ptr + PTR_BITS'(1);
        end
        queue_count[q] <= queue_count[q] + (PTR_BITS + 1)'(queue_push[q]) - (PTR_BITS + 1)'(queue_pop[q]);
      end
    end

    assign queue_empty[q] = queue_count[q] == '0;
    assign queue_head[q]  = entry[read_ptr];
  end

  // ==========================================================================
  // Read-back credit
  // ==========================================================================

  // Entries reserved by accepted read requests whose reply is still in the
  // pipeline count as taken.
  logic [PTR_BITS:0] reserved;

  always_ff @(posedge control_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + (PTR_BITS + 1)'(rb_reserve) - (PTR_BITS + 1)'(rb_push);
    end
  end

  assign rb_credit = 3'((PTR_BITS + 1)'(DEPTH) - queue_count[1] - reserved);

  // ==========================================================================
  // Output register
  // ==========================================================================

  logic allowed;
  logic load;
  logic pick_readback;
  logic last_readback;
  logic out_clk;

  // Nothing leaves while the pin or any stage of the reset tree is low.
  assign allowed = rst_n && released;
  assign load    = allowed && (!trig_out_valid || trig_out_ready) && !(&queue_empty);

  // Alternate when both queues hold a word.
  assign pick_readback = queue_empty[0] || (!queue_empty[1] && !last_readback);
  assign queue_pop[0]  = load && !pick_readback;
  assign queue_pop[1]  = load && pick_readback;

  always_ff @(posedge control_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      trig_out_valid <= 1'b0;
      last_readback  <= 1'b0;
    end else begin
      if (!allowed) begin
        trig_out_valid <= 1'b0;
      end else if (load) begin
        trig_out_valid <= 1'b1;
      end else if (trig_out_ready) begin
        trig_out_valid <= 1'b0;
      end
      if (load) begin
        last_readback <= pick_readback;
      end
    end
  end

  vtx_clock_gate u_gate_out (
    .clk       (clk),
    .enable    (load),
    .scan_en   (scan_en),
    .gated_clk (out_clk)
  );

  always_ff @(posedge out_clk) begin
    trig_out_data <= pick_readback ? queue_head[1] : queue_head[0];
  end

endmodule
