// ============================================================================
// vtx_config.sv   Registers, control words and read-back
// ============================================================================

module vtx_config #(
  parameter int         QUIET_CYCLES = 4,
  parameter logic [19:0] ID_VALUE    = 20'hB7C01
) (
  input  logic        clk,
  input  logic        rst_n_clear,
  input  logic        scan_en,

  input  logic        ctl_valid,
  input  logic [31:0] ctl_word,
  output logic        ctl_stall,

  output logic        tbl_req,
  output logic        tbl_write,
  output logic        tbl_sel,
  output logic [7:0]  tbl_addr,
  output logic [47:0] tbl_wdata,
  output logic [31:0] tbl_staging,
  input  logic [47:0] tbl_rdata_align,
  input  logic [15:0] tbl_rdata_gain,

  input  logic        ingest_idle,
  input  logic        road_busy,
  input  logic        feeder_busy,
  input  logic        collector_busy,
  input  logic        event_end_pulse,
  input  logic [1:0]  drop_pulse,

  input  logic [2:0]  rb_credit,
  output logic        rb_reserve,
  output logic        rb_push,
  output logic [63:0] rb_data,

  output logic [15:0] cfg_conv_x,
  output logic [15:0] cfg_conv_y,
  output logic [9:0]  cfg_seed_threshold,
  output logic [4:0]  cfg_time_lo,
  output logic [4:0]  cfg_time_hi,
  output logic [15:0] cfg_road_window,
  output logic [19:0] cfg_res_cut,
  output logic [19:0] cfg_agree_cut,
  output logic [19:0] cfg_angle_cut
);

  // ==========================================================================
  // Register map
  // ==========================================================================

  localparam logic [5:0] ADDR_ID             = 6'h00;
  localparam logic [5:0] ADDR_CONV_X         = 6'h01;
  localparam logic [5:0] ADDR_CONV_Y         = 6'h02;
  localparam logic [5:0] ADDR_SEED_THRESHOLD = 6'h03;
  localparam logic [5:0] ADDR_TIME_WINDOW    = 6'h04;
  localparam logic [5:0] ADDR_ROAD_WINDOW    = 6'h05;
  localparam logic [5:0] ADDR_RES_CUT        = 6'h06;
  localparam logic [5:0] ADDR_AGREE_CUT      = 6'h07;
  localparam logic [5:0] ADDR_ANGLE_CUT      = 6'h08;
  localparam logic [5:0] ADDR_EVENT_COUNT    = 6'h09;
  localparam logic [5:0] ADDR_DROP_COUNT     = 6'h0A;

  localparam logic [3:0] OP_REG_WRITE   = 4'd2;
  localparam logic [3:0] OP_REG_READ    = 4'd3;
  localparam logic [3:0] OP_TABLE_DATA  = 4'd4;
  localparam logic [3:0] OP_TABLE_WRITE = 4'd5;
  localparam logic [3:0] OP_TABLE_READ  = 4'd6;

  // ==========================================================================
  // Decode and stall
  // ==========================================================================

  logic [3:0]  opcode;
  logic        op_reg_write;
  logic        op_reg_read;
  logic        op_table_data;
  logic        op_table_write;
  logic        op_table_read;
  logic [5:0]  reg_addr;
  logic [19:0] reg_wdata;
  logic        all_idle;
  logic [2:0]  quiet_count;
  logic [2:0]  read_valid;
  logic        control_clk;
  logic        drained;
  logic        accept;
  logic [31:0] staging;

  assign opcode         = ctl_word[29:26];
  assign op_reg_write   = opcode == OP_REG_WRITE;
  assign op_reg_read    = opcode == OP_REG_READ;
  assign op_table_data  = opcode == OP_TABLE_DATA;
  assign op_table_write = opcode == OP_TABLE_WRITE;
  assign op_table_read  = opcode == OP_TABLE_READ;
  assign reg_addr       = ctl_word[25:20];
  assign reg_wdata      = ctl_word[19:0];

  // Drain
  // Every earlier event must have left for the output queue. The busy flags
  // of the stages can drop for a cycle while an event moves between them, so
  // the block counts as drained only after several quiet cycles in a row.
  // The flags come from units across the die, so they are registered here
  // before any logic.
  always_ff @(posedge clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      all_idle <= 1'b0;
    end else begin
      all_idle <= ingest_idle && !road_busy && !feeder_busy && !collector_busy;
    end
  end

  assign drained = all_idle && quiet_count == 3'(QUIET_CYCLES);

  // The count and the read-back flags share a gate. The idle register
  // stays on the free clock, because its input comes straight from the
  // far busy flags and leaves no time for an enable.
  vtx_clock_gate u_gate_control (
    .clk       (clk),
    .enable    (!rst_n_clear || !all_idle || quiet_count != 3'(QUIET_CYCLES) || ctl_valid || read_valid != 3'b000),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      quiet_count <= 3'd0;
    end else if (!all_idle) begin
      quiet_count <= 3'd0;
    end else if (quiet_count != 3'(QUIET_CYCLES)) begin
      quiet_count <= quiet_count + 3'd1;
    end
  end

  // A read request waits for a free read-back entry in the output queue.
  assign ctl_stall = ctl_valid && (((op_reg_write || op_reg_read) && !drained) || ((op_reg_read || op_table_read) && rb_credit == 3'd0));
  assign accept    = ctl_valid && !ctl_stall;

  // Only control words reach this slot.
  always @(posedge clk) begin
    if (ctl_valid) begin
      assert (ctl_word[31:30] == 2'b11);
    end
  end

  // ==========================================================================
  // Table requests
  // ==========================================================================

  assign tbl_req   = accept && (op_table_write || op_table_read);
  assign tbl_write = op_table_write;
  assign tbl_sel   = ctl_word[25];
  assign tbl_addr  = ctl_word[23:16];
  assign tbl_wdata = ctl_word[25] ? {32'd0, ctl_word[15:0]} : {staging, ctl_word[15:0]};
  assign tbl_staging = staging;

  // Gated registers with a reset keep their clock running during reset, so
  // the clear also takes effect in a simulation that starts with the reset
  // already low and never sees its falling edge.

  // Only the low 32 bits of the staging register can reach a table.
  logic staging_clk;

  vtx_clock_gate u_gate_staging (
    .clk       (clk),
    .enable    (accept && op_table_data || !rst_n_clear),
    .scan_en   (scan_en),
    .gated_clk (staging_clk)
  );

  always_ff @(posedge staging_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      staging <= 32'd0;
    end else begin
      staging <= {staging[15:0], ctl_word[15:0]};
    end
  end

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        reg_write;
  logic [15:0] conv_x;
  logic [15:0] conv_y;
  logic [9:0]  seed_threshold;
  logic [4:0]  time_lo;
  logic [4:0]  time_hi;
  logic [15:0] road_window;
  logic [19:0] res_cut;
  logic [19:0] agree_cut;
  logic [19:0] angle_cut;
  logic [15:0] event_count;
  logic [15:0] drop_count;
  logic [8:1]  write_strobe;
  logic [8:1]  write_clk;

  assign reg_write = accept && op_reg_write;

  for (genvar a = 1; a <= 8; a++) begin : g_write
    assign write_strobe[a] = reg_write && reg_addr == 6'(a);

    vtx_clock_gate u_gate_write (
      .clk       (clk),
      .enable    (write_strobe[a] || !rst_n_clear),
      .scan_en   (scan_en),
      .gated_clk (write_clk[a])
    );
  end

  always_ff @(posedge write_clk[1] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      conv_x <= 16'h0000;
    end else begin
      conv_x <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge write_clk[2] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      conv_y <= 16'h0000;
    end else begin
      conv_y <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge write_clk[3] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      seed_threshold <= 10'h000;
    end else begin
      seed_threshold <= reg_wdata[9:0];
    end
  end

  always_ff @(posedge write_clk[4] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      time_lo <= 5'h00;
      time_hi <= 5'h1F;
    end else begin
      time_lo <= reg_wdata[4:0];
      time_hi <= reg_wdata[12:8];
    end
  end

  always_ff @(posedge write_clk[5] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      road_window <= 16'h0100;
    end else begin
      road_window <= reg_wdata[15:0];
    end
  end

  always_ff @(posedge write_clk[6] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      res_cut <= 20'hFFFFF;
    end else begin
      res_cut <= reg_wdata;
    end
  end

  always_ff @(posedge write_clk[7] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      agree_cut <= 20'hFFFFF;
    end else begin
      agree_cut <= reg_wdata;
    end
  end

  always_ff @(posedge write_clk[8] or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      angle_cut <= 20'hFFFFF;
    end else begin
      angle_cut <= reg_wdata;
    end
  end

  // Counters
  logic event_count_clk;
  logic drop_count_clk;

  vtx_clock_gate u_gate_event_count (
    .clk       (clk),
    .enable    (event_end_pulse || !rst_n_clear),
    .scan_en   (scan_en),
    .gated_clk (event_count_clk)
  );

  vtx_clock_gate u_gate_drop_count (
    .clk       (clk),
    .enable    (|drop_pulse || !rst_n_clear),
    .scan_en   (scan_en),
    .gated_clk (drop_count_clk)
  );

  always_ff @(posedge event_count_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      event_count <= 16'd0;
    end else begin
      event_count <= event_count + 16'd1;
    end
  end

  always_ff @(posedge drop_count_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      drop_count <= 16'd0;
    end else begin
      drop_count <= drop_count + {15'd0, drop_pulse[0]} + {15'd0, drop_pulse[1]};
    end
  end

  assign cfg_conv_x         = conv_x;
  assign cfg_conv_y         = conv_y;
  assign cfg_seed_threshold = seed_threshold;
  assign cfg_time_lo        = time_lo;
  assign cfg_time_hi        = time_hi;
  assign cfg_road_window    = road_window;
  assign cfg_res_cut        = res_cut;
  assign cfg_agree_cut      = agree_cut;
  assign cfg_angle_cut      = angle_cut;

  // Read mux
  logic [19:0] reg_rdata;

  always_comb begin
    case (reg_addr)
      ADDR_ID:             reg_rdata = ID_VALUE;
      ADDR_CONV_X:         reg_rdata = {4'd0, conv_x};
      ADDR_CONV_Y:         reg_rdata = {4'd0, conv_y};
      ADDR_SEED_THRESHOLD: reg_rdata = {10'd0, seed_threshold};
      ADDR_TIME_WINDOW:    reg_rdata = {7'd0, time_hi, 3'd0, time_lo};
      ADDR_ROAD_WINDOW:    reg_rdata = {4'd0, road_window};
      ADDR_RES_CUT:        reg_rdata = res_cut;
      ADDR_AGREE_CUT:      reg_rdata = agree_cut;
      ADDR_ANGLE_CUT:      reg_rdata = angle_cut;
      ADDR_EVENT_COUNT:    reg_rdata = {4'd0, event_count};
      ADDR_DROP_COUNT:     reg_rdata = {4'd0, drop_count};
      default:             reg_rdata = 20'd0;
    endcase
  end

  // ==========================================================================
  // Read-back pipeline
  // ==========================================================================

  // Register reads take the same three cycles as table reads, so replies
  // stay in request order.
  logic        read_accept;
  logic [1:0]  read_source;
  logic [7:0]  read_addr;
  logic [19:0] read_data;
  logic [2:0]  read_clk;
  logic [47:0] reply_data;

  assign read_accept = accept && (op_reg_read || op_table_read);
  assign rb_reserve  = read_accept;

  always_ff @(posedge control_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      read_valid <= 3'b000;
    end else begin
      read_valid <= {read_valid[1:0], read_accept};
    end
  end

  vtx_clock_gate u_gate_read_0 (
    .clk       (clk),
    .enable    (read_accept),
    .scan_en   (scan_en),
    .gated_clk (read_clk[0])
  );

  vtx_clock_gate u_gate_read_1 (
    .clk       (clk),
    .enable    (read_valid[0]),
    .scan_en   (scan_en),
    .gated_clk (read_clk[1])
  );

  vtx_clock_gate u_gate_read_2 (
    .clk       (clk),
    .enable    (read_valid[1]),
    .scan_en   (scan_en),
    .gated_clk (read_clk[2])
  );

  // Source 0 register, 1 alignment table, 2 gain table
  logic [29:0] read_stage_0;
  logic [29:0] read_stage_1;
  logic [29:0] read_stage_2;

  always_ff @(posedge read_clk[0]) begin
    read_stage_0 <= {op_reg_read ? 2'd0 : (ctl_word[25] ? 2'd2 : 2'd1), op_reg_read ? {2'b00, reg_addr} : ctl_word[23:16], reg_rdata};
  end

  always_ff @(posedge read_clk[1]) begin
    read_stage_1 <= read_stage_0;
  end

  always_ff @(posedge read_clk[2]) begin
    read_stage_2 <= read_stage_1;
  end

  assign {read_source, read_addr, read_data} = read_stage_2;

  always_comb begin
    case (read_source)
      2'd1:    reply_data = tbl_rdata_align;
      2'd2:    reply_data = {32'd0, tbl_rdata_gain};
      default: reply_data = {28'd0, read_data};
    endcase
  end

  assign rb_push = read_valid[2];
  assign rb_data = {1'b1, 1'b0, read_source, 4'd0, read_addr, reply_data};

endmodule
