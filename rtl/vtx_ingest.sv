// ============================================================================
// vtx_ingest.sv   Input stream, table lookup and event records
// ============================================================================

module vtx_ingest (
  input  logic          clk,
  input  logic          rst_n_clear,
  input  logic          rst_n_early,
  input  logic          rst_n,
  input  logic          released,
  input  logic          scan_en,

  input  logic [63:0]   hit_in_data,
  input  logic          hit_in_valid,
  output logic          hit_in_ready,

  output logic          ctl_valid,
  output logic [31:0]   ctl_word,
  input  logic          ctl_stall,
  input  logic          tbl_req,
  input  logic          tbl_write,
  input  logic          tbl_sel,
  input  logic [7:0]    tbl_addr,
  input  logic [47:0]   tbl_wdata,
  input  logic [31:0]   tbl_staging,
  output logic [47:0]   tbl_rdata_align,
  output logic [15:0]   tbl_rdata_gain,

  input  logic [9:0]    cfg_seed_threshold,
  input  logic [4:0]    cfg_time_lo,
  input  logic [4:0]    cfg_time_hi,

  output logic          ingest_idle,
  output logic          event_end_pulse,
  output logic [1:0]    drop_pulse,

  output logic [1:0]    wr_valid,
  output logic [5:0]    wr_lp,
  output logic [15:0]   wr_addr,
  output logic [63:0]   wr_data,

  output logic [1:0]    region_full,
  output logic [15:0]   rec_number,
  output logic [39:0]   rec_energy_e,
  output logic [39:0]   rec_energy_p,
  output logic [127:0]  rec_hit_count,
  output logic [31:0]   rec_seed_count,
  output logic [1023:0] rec_seed_pos,
  output logic [639:0]  rec_seed_energy,
  input  logic          release_valid,
  input  logic          release_region
);

  // ==========================================================================
  // Word decode helpers
  // ==========================================================================

  function automatic logic is_register_access(input logic [5:0] kind_opcode);
    return kind_opcode == 6'b11_0010 || kind_opcode == 6'b11_0011;
  endfunction

  // ==========================================================================
  // Input queue
  // ==========================================================================

  // Two entries behind a registered ready: a beat offered in the cycle after
  // the queue fills still has room. Word kinds are decoded on the way in,
  // which keeps the decode out of the slot issue path.
  logic [63:0] queue_data [2];
  logic [11:0] queue_flags [2];
  logic [11:0] port_flags;
  logic        queue_write_ptr;
  logic        queue_read_ptr;
  logic [1:0]  queue_count;
  logic [1:0]  queue_count_next;
  logic        push;
  logic        pop;
  logic        front_clk;

  // Table writes kept through reset
  logic        flush_capture;
  logic        flush_busy;
  logic [4:0]  flush_found;
  logic [4:0]  flush_step;
  logic [4:0]  flush_marks;
  logic        flush_head;
  logic [31:0] flush_staging;
  logic [31:0] flush_word;
  logic        flush_write;
  logic        flush_data;
  logic        flush_clk;
  logic [31:0] other_word [2];

  assign push = hit_in_valid && hit_in_ready;

  // Per word {register access, EVENT_END, control, last, hit, used}
  for (genvar c = 0; c < 2; c++) begin : g_port_decode
    logic [5:0] kind_opcode;

    assign kind_opcode = hit_in_data[32 * c + 26 +: 6];

    assign port_flags[6 * c + 0] = kind_opcode[5:4] != 2'b00;
    assign port_flags[6 * c + 1] = kind_opcode[5] ^ kind_opcode[4];
    assign port_flags[6 * c + 2] = kind_opcode[5:4] == 2'b10;
    assign port_flags[6 * c + 3] = kind_opcode[5:4] == 2'b11;
    assign port_flags[6 * c + 4] = kind_opcode == 6'b11_0001;
    assign port_flags[6 * c + 5] = is_register_access(kind_opcode);
  end

  for (genvar i = 0; i < 2; i++) begin : g_queue
    logic        entry_clk;
    logic [63:0] entry;
    logic [11:0] flags;

    vtx_clock_gate u_gate (
      .clk       (clk),
      .enable    (push && queue_write_ptr == 1'(i)),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= hit_in_data;
      flags <= port_flags;
    end

    assign queue_data[i]  = entry;
    assign queue_flags[i] = flags;
  end

  assign queue_count_next = queue_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      queue_write_ptr <= 1'b0;
      queue_read_ptr  <= 1'b0;
      queue_count     <= 2'd0;
    end else begin
      if (push) begin
        queue_write_ptr <= !queue_write_ptr;
      end
      if (pop) begin
        queue_read_ptr <= !queue_read_ptr;
      end
      queue_count <= queue_count_next;
    end
  end

  // Register accesses pending
  // Beats stop at the port as soon as a REG_WRITE or REG_READ has been taken,
  // and start again once the register access has left the control slot.
  logic [1:0] register_pending;
  logic [1:0] register_pending_next;
  logic [1:0] register_words_in;
  logic       register_done;

  assign register_words_in     = {1'b0, port_flags[5]} + {1'b0, port_flags[11]};
  assign register_pending_next = register_pending + (push ? register_words_in : 2'd0) - {1'b0, register_done};

  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      register_pending <= 2'd0;
    end else begin
      register_pending <= register_pending_next;
    end
  end

  // The ready flag follows the reset pin within a cycle, and the pin
  // arrives too late for a gate enable, so it keeps the free clock.
  always_ff @(posedge clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      hit_in_ready <= 1'b0;
    end else begin
      hit_in_ready <= rst_n && released && queue_count_next != 2'd2 && register_pending_next == 2'd0
                      && !flush_busy;
    end
  end

  // ==========================================================================
  // Slot issue
  // ==========================================================================

  logic [63:0] head;
  logic [11:0] head_flags;
  logic [31:0] head_word [2];
  logic [1:0]  word_used;
  logic [1:0]  word_hit;
  logic [1:0]  word_last;
  logic [1:0]  word_control;
  logic [1:0]  word_event_end;
  logic [1:0]  word_register;
  logic        word_phase;
  logic        split;
  logic [1:0]  slot_mask;
  logic [31:0] slot_word;
  logic        slot_control;
  logic [1:0]  slot_hits;
  logic        slot_last;
  logic        slot_event_end;
  logic        slot_register;
  logic        implied_close;
  logic        slot_starts;
  logic        slot_ends;
  logic        claim_blocked;
  logic        p1_free;
  logic        issue;
  logic        load_p1;

  logic        event_open;
  logic [7:0]  event_number;
  logic [1:0]  region_busy;

  assign head         = queue_data[queue_read_ptr];
  assign head_flags   = queue_flags[queue_read_ptr];
  assign head_word[0] = head[31:0];
  assign head_word[1] = head[63:32];

  for (genvar c = 0; c < 2; c++) begin : g_decode
    assign word_hit[c]       = head_flags[6 * c + 1];
    assign word_last[c]      = head_flags[6 * c + 2];
    assign word_control[c]   = head_flags[6 * c + 3];
    assign word_event_end[c] = head_flags[6 * c + 4];
    assign word_register[c]  = head_flags[6 * c + 5];
  end

  // Word 0 of a beat is skipped once it has had a slot of its own.
  assign word_used[0] = !word_phase && head_flags[0];
  assign word_used[1] = head_flags[6];

  // A beat takes two slots when it holds a control word next to another
  // word, or when word 0 ends an event and word 1 carries on.
  assign split     = &word_used && (|word_control || word_last[0]);
  assign slot_mask = split ? 2'b01 : word_used;

  assign slot_word      = slot_mask[0] ? head_word[0] : head_word[1];
  assign slot_control   = slot_mask[0] ? word_control[0] : word_control[1];
  assign slot_hits      = slot_mask & word_hit;
  assign slot_last      = |(slot_mask & word_last);
  assign slot_event_end = slot_mask[0] ? word_event_end[0] : word_event_end[1];
  assign slot_register  = slot_mask[0] ? word_register[0] : word_register[1];

  // A register access with an event open first issues a slot that only
  // closes the event, and stays at the head of the queue.
  assign implied_close = slot_register && event_open;
  assign slot_starts   = !event_open && (|slot_hits || slot_event_end);
  assign slot_ends     = slot_last || slot_event_end || implied_close;
  assign claim_blocked = slot_starts && region_busy[event_number[0]];

  assign issue   = queue_count != 2'd0 && p1_free && !claim_blocked;
  assign load_p1 = issue && |slot_mask;
  assign pop     = issue && !implied_close && !split;

  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      word_phase <= 1'b0;
    end else if (issue && !implied_close) begin
      word_phase <= split;
    end
  end

  // ==========================================================================
  // Event and region state
  // ==========================================================================

  logic [1:0] claim;
  logic [1:0] clear;
  logic [1:0] release_now;

  for (genvar r = 0; r < 2; r++) begin : g_claim
    assign claim[r]       = load_p1 && slot_starts && event_number[0] == 1'(r);
    assign release_now[r] = release_valid && release_region == 1'(r);
  end

  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      event_open   <= 1'b0;
      event_number <= 8'd0;
      region_busy  <= 2'b00;
    end else begin
      if (load_p1) begin
        event_open <= (event_open || slot_starts) && !slot_ends;
      end
      if (load_p1 && slot_ends) begin
        event_number <= event_number + 8'd1;
      end
      region_busy <= (region_busy | claim) & ~release_now;
    end
  end

  // The record counters of a claimed region are cleared one cycle later, to
  // keep the wide clear off the issue path. The event's first slot needs
  // four more cycles to reach them.
  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      clear <= 2'b00;
    end else begin
      clear <= claim;
    end
  end

  assign ingest_idle = !event_open && region_busy == 2'b00;

  // ==========================================================================
  // P1: slot register and control slot
  // ==========================================================================

  logic        p1_valid;
  logic        p1_control;
  logic [1:0]  p1_hit;
  logic        p1_close;
  logic        p1_region;
  logic [31:0] p1_word [2];
  logic        p1_advance;
  logic        p1_clk;
  logic        table_clk;

  assign p1_advance = !(p1_control && ctl_stall);
  assign p1_free    = !p1_valid || p1_advance;

  // The slot word stays put from the first reset cycle on, so that the
  // table words in it can still be written out.
  vtx_clock_gate u_gate_p1 (
    .clk       (clk),
    .enable    (load_p1 && rst_n_early),
    .scan_en   (scan_en),
    .gated_clk (p1_clk)
  );

  // A control word always travels in lane 0.
  always_ff @(posedge p1_clk) begin
    p1_word[0] <= slot_control ? slot_word : head_word[0];
    p1_word[1] <= head_word[1];
  end

  always_ff @(posedge front_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      p1_valid   <= 1'b0;
      p1_control <= 1'b0;
      p1_hit     <= 2'b00;
      p1_close   <= 1'b0;
      p1_region  <= 1'b0;
    end else if (issue) begin
      p1_valid   <= |slot_mask;
      p1_control <= slot_control && !implied_close;
      p1_hit     <= implied_close ? 2'b00 : slot_hits;
      p1_close   <= slot_ends;
      p1_region  <= event_number[0];
    end else if (p1_advance) begin
      p1_valid   <= 1'b0;
      p1_control <= 1'b0;
      p1_hit     <= 2'b00;
      p1_close   <= 1'b0;
    end
  end

  assign ctl_valid = p1_valid && p1_control;
  assign ctl_word  = p1_word[0];

  assign register_done = ctl_valid && !ctl_stall && is_register_access(p1_word[0][31:26]);

  // The pulse equals p2_close, and sits on the same clock so that synthesis
  // can merge the two.
  always_ff @(posedge table_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      event_end_pulse <= 1'b0;
    end else begin
      event_end_pulse <= p1_valid && p1_close && p1_advance;
    end
  end

  // Front clock
  // The queue, issue, event and P1 registers move only on a beat taken,
  // with a word queued or a register access pending, on a region release,
  // or while P1 or the claim flags hold something.
  vtx_clock_gate u_gate_front (
    .clk       (clk),
    .enable    (!rst_n_clear || push || queue_count != 2'd0 || register_pending != 2'd0 || release_valid
                || clear != 2'b00 || p1_valid || p1_control || p1_hit != 2'b00 || p1_close),
    .scan_en   (scan_en),
    .gated_clk (front_clk)
  );

  // Lane fields
  localparam int LANE_BITS = 27;

  logic [LANE_BITS-1:0] p1_lane [2];
  logic [1:0]           lookup;
  logic [7:0]           lookup_addr [2];

  for (genvar c = 0; c < 2; c++) begin : g_p1_lane
    logic [4:0] hit_time;
    logic [9:0] hit_energy;
    logic       in_window;
    logic       seed_candidate;

    assign hit_time       = p1_word[c][4:0];
    assign hit_energy     = p1_word[c][14:5];
    assign in_window      = hit_time >= cfg_time_lo && hit_time <= cfg_time_hi;
    assign seed_candidate = p1_word[c][29:28] == 2'd0 && hit_energy > cfg_seed_threshold;

    // {in_window, seed_candidate, layer, projection, strip, energy}
    assign p1_lane[c] = {in_window, seed_candidate, p1_word[c][29:5]};

    assign lookup[c]      = p1_valid && p1_hit[c];
    assign lookup_addr[c] = {p1_word[c][27], p1_word[c][29:28], p1_word[c][26:22]};
  end

  // ==========================================================================
  // P2: table macro inputs
  // ==========================================================================

  // The macro inputs come from registers without reset, forced idle while
  // rst_n_early is low, so the clear that follows one cycle later cannot
  // disturb an access in progress.
  logic [1:0]  table_touch;
  logic [1:0]  align_access;
  logic [1:0]  gain_access;
  logic [7:0]  table_addr_q  [2];
  logic [1:0]  align_men_q;
  logic [1:0]  align_wen_q;
  logic [1:0]  align_ren_q;
  logic [1:0]  gain_men_q;
  logic [1:0]  gain_wen_q;
  logic [1:0]  gain_ren_q;
  logic [47:0] align_din_q;
  logic [15:0] gain_din_q;
  logic [47:0] align_dout [2];
  logic [15:0] gain_dout  [2];
  logic        din_clk;

  for (genvar c = 0; c < 2; c++) begin : g_table_port
    logic addr_clk;

    // Writes go to both copies, reads only to copy 0.
    assign table_touch[c]  = tbl_req && (tbl_write || c == 0);
    assign align_access[c] = lookup[c] || (table_touch[c] && !tbl_sel);
    assign gain_access[c]  = lookup[c] || (table_touch[c] && tbl_sel);

    vtx_clock_gate u_gate_addr (
      .clk       (clk),
      .enable    (rst_n_early && (lookup[c] || table_touch[c]) || flush_write),
      .scan_en   (scan_en),
      .gated_clk (addr_clk)
    );

    logic [7:0] addr_q;

    always_ff @(posedge addr_clk) begin
      addr_q <= flush_write ? flush_word[23:16] : lookup[c] ? lookup_addr[c] : tbl_addr;
    end

    assign table_addr_q[c] = addr_q;

    always_ff @(posedge table_clk) begin
      align_men_q[c] <= rst_n_early && align_access[c] || flush_write && !flush_word[25];
      align_wen_q[c] <= rst_n_early && !lookup[c] && table_touch[c] && tbl_write && !tbl_sel
                        || flush_write && !flush_word[25];
      align_ren_q[c] <= rst_n_early && (lookup[c] || (table_touch[c] && !tbl_write && !tbl_sel));
      gain_men_q[c]  <= rst_n_early && gain_access[c] || flush_write && flush_word[25];
      gain_wen_q[c]  <= rst_n_early && !lookup[c] && table_touch[c] && tbl_write && tbl_sel
                        || flush_write && flush_word[25];
      gain_ren_q[c]  <= rst_n_early && (lookup[c] || (table_touch[c] && !tbl_write && tbl_sel));
    end

    // A lookup and a table access never share a slot, and nothing else
    // reaches the tables while queued writes go out after a reset.
    always @(posedge clk) begin
      if (rst_n_early) begin
        assert (!(lookup[c] && table_touch[c]));
        assert (!(flush_write && (lookup[c] || table_touch[c])));
      end
    end
  end

  vtx_clock_gate u_gate_din (
    .clk       (clk),
    .enable    (rst_n_early && tbl_req && tbl_write || flush_write),
    .scan_en   (scan_en),
    .gated_clk (din_clk)
  );

  always_ff @(posedge din_clk) begin
    align_din_q <= flush_write ? {flush_staging, flush_word[15:0]} : tbl_wdata;
    gain_din_q  <= flush_write ? flush_word[15:0] : tbl_wdata[15:0];
  end

  // ==========================================================================
  // Table writes kept through reset
  // ==========================================================================

  // A TABLE_WRITE that waits in the queue behind a blocked word (a register
  // access before its drain, a read without read-back room, an event start
  // without a region) would be lost with the queue when the reset clear
  // arrives. In the cycle between the early reset and the clear, the table
  // words still in the control slot and the queue are marked in stream
  // order, with a copy of the staging register, and written out one
  // position a cycle afterwards. The queue entries and the slot word have
  // no reset, and beats stay out until the last position has gone. Test
  // mode has no such cycle.
  function automatic logic is_table_word(input logic [31:0] word);
    return word[31:30] == 2'b11 && (word[29:26] == 4'd4 || word[29:26] == 4'd5);
  endfunction


  assign flush_capture = !rst_n_early && rst_n_clear;

  assign other_word[0] = queue_data[!queue_read_ptr][31:0];
  assign other_word[1] = queue_data[!queue_read_ptr][63:32];

  // Positions: the slot word, the head beat's two words, the next beat's
  // two words
  assign flush_found[0] = p1_valid && p1_control && is_table_word(p1_word[0]);
  assign flush_found[1] = queue_count != 2'd0 && !word_phase && is_table_word(head_word[0]);
  assign flush_found[2] = queue_count != 2'd0 && is_table_word(head_word[1]);
  assign flush_found[3] = queue_count == 2'd2 && is_table_word(other_word[0]);
  assign flush_found[4] = queue_count == 2'd2 && is_table_word(other_word[1]);

  // The step register runs on the free clock and shifts its bit out
  // within five cycles from any start value, so it needs no reset.
  always_ff @(posedge clk) begin
    if (flush_capture && !flush_busy) begin
      flush_step <= {4'd0, flush_found != 5'd0};
    end else begin
      flush_step <= {flush_step[3:0], 1'b0};
    end
  end

  vtx_clock_gate u_gate_flush (
    .clk       (clk),
    .enable    (flush_capture && !flush_busy || flush_data),
    .scan_en   (scan_en),
    .gated_clk (flush_clk)
  );

  always_ff @(posedge flush_clk) begin
    if (flush_capture && !flush_busy) begin
      flush_marks   <= flush_found;
      flush_head    <= queue_read_ptr;
      flush_staging <= tbl_staging;
    end else begin
      flush_staging <= {flush_staging[15:0], flush_word[15:0]};
    end
  end

  assign flush_busy = flush_step != 5'd0;

  always_comb begin
    flush_word = p1_word[0];
    if (flush_step[1]) flush_word = queue_data[flush_head][31:0];
    if (flush_step[2]) flush_word = queue_data[flush_head][63:32];
    if (flush_step[3]) flush_word = queue_data[!flush_head][31:0];
    if (flush_step[4]) flush_word = queue_data[!flush_head][63:32];
  end

  assign flush_write = |(flush_step & flush_marks) && flush_word[29:26] == 4'd5;
  assign flush_data  = |(flush_step & flush_marks) && flush_word[29:26] == 4'd4;

  // ==========================================================================
  // Table macros
  // ==========================================================================

  vtx_sram_1p_256x48 u_align_0 (
    .clk  (clk),
    .men  (align_men_q[0]),
    .wen  (align_wen_q[0]),
    .ren  (align_ren_q[0]),
    .addr (table_addr_q[0]),
    .din  (align_din_q),
    .dout (align_dout[0])
  );

  vtx_sram_1p_256x48 u_align_1 (
    .clk  (clk),
    .men  (align_men_q[1]),
    .wen  (align_wen_q[1]),
    .ren  (align_ren_q[1]),
    .addr (table_addr_q[1]),
    .din  (align_din_q),
    .dout (align_dout[1])
  );

  vtx_sram_1p_256x16 u_gain_0 (
    .clk  (clk),
    .men  (gain_men_q[0]),
    .wen  (gain_wen_q[0]),
    .ren  (gain_ren_q[0]),
    .addr (table_addr_q[0]),
    .din  (gain_din_q),
    .dout (gain_dout[0])
  );

  vtx_sram_1p_256x16 u_gain_1 (
    .clk  (clk),
    .men  (gain_men_q[1]),
    .wen  (gain_wen_q[1]),
    .ren  (gain_ren_q[1]),
    .addr (table_addr_q[1]),
    .din  (gain_din_q),
    .dout (gain_dout[1])
  );

  // ==========================================================================
  // P2 to P4: lane pipeline and table output registers
  // ==========================================================================

  logic [1:0]           p2_hit;
  logic                 p2_close;
  logic                 p2_region;
  logic [LANE_BITS-1:0] p2_lane [2];
  logic [1:0]           p3_hit;
  logic                 p3_close;
  logic                 p3_region;
  logic [LANE_BITS-1:0] p3_lane [2];
  logic [1:0]           p3_align_read;
  logic [1:0]           p3_gain_read;
  logic [1:0]           p4_hit;
  logic                 p4_close;
  logic                 p4_region;
  logic [LANE_BITS-1:0] p4_lane [2];
  logic [47:0]          align_q [2];
  logic [15:0]          gain_q  [2];
  logic                 p2_clk;
  logic                 p3_clk;
  logic                 p4_clk;

  // Table clock
  // Lookups and table accesses only come from P1, and the region flags
  // only move while they differ along the pipeline.
  vtx_clock_gate u_gate_table (
    .clk       (clk),
    .enable    (!rst_n_early || !rst_n_clear || flush_busy || p1_valid || align_men_q != 2'b00 || gain_men_q != 2'b00
                || p2_hit != 2'b00 || p2_close || p3_hit != 2'b00 || p3_close || p4_hit != 2'b00 || p4_close
                || p3_align_read != 2'b00 || p3_gain_read != 2'b00
                || (p1_region != p2_region) || (p2_region != p3_region) || (p3_region != p4_region)),
    .scan_en   (scan_en),
    .gated_clk (table_clk)
  );

  always_ff @(posedge table_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      p2_hit        <= 2'b00;
      p2_close      <= 1'b0;
      p2_region     <= 1'b0;
      p3_hit        <= 2'b00;
      p3_close      <= 1'b0;
      p3_region     <= 1'b0;
      p3_align_read <= 2'b00;
      p3_gain_read  <= 2'b00;
      p4_hit        <= 2'b00;
      p4_close      <= 1'b0;
      p4_region     <= 1'b0;
    end else begin
      p2_hit        <= lookup;
      p2_close      <= p1_valid && p1_close && p1_advance;
      p2_region     <= p1_region;
      p3_hit        <= p2_hit;
      p3_close      <= p2_close;
      p3_region     <= p2_region;
      p3_align_read <= align_ren_q;
      p3_gain_read  <= gain_ren_q;
      p4_hit        <= p3_hit;
      p4_close      <= p3_close;
      p4_region     <= p3_region;
    end
  end

  vtx_clock_gate u_gate_p2 (
    .clk       (clk),
    .enable    (|lookup),
    .scan_en   (scan_en),
    .gated_clk (p2_clk)
  );

  vtx_clock_gate u_gate_p3 (
    .clk       (clk),
    .enable    (|p2_hit),
    .scan_en   (scan_en),
    .gated_clk (p3_clk)
  );

  vtx_clock_gate u_gate_p4 (
    .clk       (clk),
    .enable    (|p3_hit),
    .scan_en   (scan_en),
    .gated_clk (p4_clk)
  );

  always_ff @(posedge p2_clk) begin
    p2_lane[0] <= p1_lane[0];
    p2_lane[1] <= p1_lane[1];
  end

  always_ff @(posedge p3_clk) begin
    p3_lane[0] <= p2_lane[0];
    p3_lane[1] <= p2_lane[1];
  end

  always_ff @(posedge p4_clk) begin
    p4_lane[0] <= p3_lane[0];
    p4_lane[1] <= p3_lane[1];
  end

  // The macro output goes straight into these registers because the access
  // time leaves no room for logic in the same cycle.
  for (genvar c = 0; c < 2; c++) begin : g_table_out
    logic align_out_clk;
    logic gain_out_clk;

    vtx_clock_gate u_gate_align (
      .clk       (clk),
      .enable    (p3_align_read[c]),
      .scan_en   (scan_en),
      .gated_clk (align_out_clk)
    );

    vtx_clock_gate u_gate_gain (
      .clk       (clk),
      .enable    (p3_gain_read[c]),
      .scan_en   (scan_en),
      .gated_clk (gain_out_clk)
    );

    logic [47:0] align_out;
    logic [15:0] gain_out;

    always_ff @(posedge align_out_clk) begin
      align_out <= align_dout[c];
    end

    always_ff @(posedge gain_out_clk) begin
      gain_out <= gain_dout[c];
    end

    assign align_q[c] = align_out;
    assign gain_q[c]  = gain_out;
  end

  assign tbl_rdata_align = align_q[0];
  assign tbl_rdata_gain  = gain_q[0];

  // ==========================================================================
  // P4: acceptance, position and gain products
  // ==========================================================================

  logic [1:0]         p5_accept;
  logic [1:0]         p5_seed;
  logic               p5_close;
  logic               p5_region;
  logic [2:0]         p5_lp [2];
  logic               p5_arm [2];
  logic [9:0]         p5_energy [2];
  logic signed [16:0] p5_shifted [2];
  logic signed [19:0] p5_scale_high [2];
  logic signed [18:0] p5_scale_low [2];
  logic [20:0]        p5_gain_high [2];
  logic [20:0]        p5_gain_low [2];
  logic [1:0]         p4_accept;
  logic [1:0]         p4_seed;
  logic               p5_clk;
  logic               record_clk;

  for (genvar c = 0; c < 2; c++) begin : g_p4
    logic               in_window;
    logic               seed_candidate;
    logic [1:0]         layer;
    logic               projection;
    logic [11:0]        strip;
    logic [9:0]         energy;
    logic signed [15:0] position;
    logic signed [15:0] offset;
    logic signed [15:0] scale;
    logic               disable_bit;
    logic signed [3:0]  segment_high;
    logic [2:0]         segment_low;

    assign {in_window, seed_candidate, layer, projection, strip, energy} = p4_lane[c];

    assign offset      = align_q[c][15:0];
    assign scale       = align_q[c][31:16];
    assign disable_bit = align_q[c][32];

    assign p4_accept[c] = p4_hit[c] && in_window && !disable_bit;
    assign p4_seed[c]   = p4_accept[c] && seed_candidate;

    // 16 * (strip - 2048)
    assign position = {!strip[11], strip[10:0], 4'b0000};

    // strip[6:0] - 64 as 8 * segment_high + segment_low, so that each
    // partial product has at most four rows.
    assign segment_high = {!strip[6], strip[5:3]};
    assign segment_low  = strip[2:0];

    always_ff @(posedge p5_clk) begin
      p5_lp[c]         <= {layer, projection};
      p5_arm[c]        <= strip[11];
      p5_energy[c]     <= energy;
      p5_shifted[c]    <= 17'(position) + 17'(offset);
      p5_scale_high[c] <= 20'(segment_high) * 20'(scale);
      p5_scale_low[c]  <= $signed({16'd0, segment_low}) * 19'(scale);
      p5_gain_high[c]  <= 21'(energy[9:5]) * 21'(gain_q[c]);
      p5_gain_low[c]   <= 21'(energy[4:0]) * 21'(gain_q[c]);
    end
  end

  vtx_clock_gate u_gate_p5 (
    .clk       (clk),
    .enable    (|p4_hit),
    .scan_en   (scan_en),
    .gated_clk (p5_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      p5_accept <= 2'b00;
      p5_seed   <= 2'b00;
      p5_close  <= 1'b0;
      p5_region <= 1'b0;
    end else begin
      p5_accept <= p4_accept;
      p5_seed   <= p4_seed;
      p5_close  <= p4_close;
      p5_region <= p4_region;
    end
  end

  // ==========================================================================
  // P5: aligned position, calibrated energy, storage and seed indices
  // ==========================================================================

  logic [7:0]         hit_count  [2][8];
  logic [3:0]         seed_count [2][4];
  logic [1:0]         p5_arm_projection [2];
  logic [7:0]         store_index [2];
  logic [3:0]         seed_index [2];
  logic [1:0]         store;
  logic [1:0]         drop;
  logic [1:0]         seed_store;
  logic signed [15:0] aligned [2];
  logic [13:0]        calibrated [2];

  for (genvar c = 0; c < 2; c++) begin : g_p5
    logic [27:0]        term_shifted;
    logic [27:0]        term_high;
    logic [27:0]        term_low;
    logic [27:0]        partial_sum;
    logic [27:0]        partial_carry;
    logic [27:0]        total;
    logic signed [17:0] aligned_wide;

    // Three-operand add through one carry-save level, so that the two
    // partial products and the offset sum cost a single carry chain. The
    // shifted position enters at weight 1024, which makes the floor of the
    // sum over 1024 exactly the position plus the floor of the products.
    assign term_shifted  = {{1{p5_shifted[c][16]}}, p5_shifted[c], 10'd0};
    assign term_high     = {{5{p5_scale_high[c][19]}}, p5_scale_high[c], 3'b000};
    assign term_low      = {{9{p5_scale_low[c][18]}}, p5_scale_low[c]};
    assign partial_sum   = term_shifted ^ term_high ^ term_low;
    assign partial_carry = {(term_shifted[26:0] & term_high[26:0])
                          | (term_shifted[26:0] & term_low[26:0])
                          | (term_high[26:0] & term_low[26:0]), 1'b0};
    assign total         = partial_sum + partial_carry;
    assign aligned_wide  = total[27:10];

    always_comb begin
      if (aligned_wide[17:15] == 3'b000 || aligned_wide[17:15] == 3'b111) begin
        aligned[c] = aligned_wide[15:0];
      end else if (aligned_wide[17]) begin
        aligned[c] = 16'sh8000;
      end else begin
        aligned[c] = 16'sh7fff;
      end
    end

    assign calibrated[c] = 14'(({p5_gain_high[c], 5'b00000} + 26'(p5_gain_low[c])) >> 12);

    assign p5_arm_projection[c] = {p5_arm[c], p5_lp[c][0]};
  end

  // Lane 1 follows lane 0 when both go to the same buffer or seed list.
  assign store_index[0] = hit_count[p5_region][p5_lp[0]];
  assign store_index[1] = hit_count[p5_region][p5_lp[1]] + {7'd0, p5_accept[0] && p5_lp[0] == p5_lp[1]};
  assign seed_index[0]  = seed_count[p5_region][p5_arm_projection[0]];
  assign seed_index[1]  = seed_count[p5_region][p5_arm_projection[1]] + {3'd0, p5_seed[0] && p5_arm_projection[0] == p5_arm_projection[1]};

  // A region holds 128 hits of one layer and projection. The full test reads
  // flags of the counters instead of the incremented index, which keeps the
  // index adder off the path into the counters.
  logic       hit_full [2][8];
  logic       hit_near [2][8];
  logic [1:0] over;

  assign over[0] = hit_full[p5_region][p5_lp[0]];
  assign over[1] = (p5_accept[0] && p5_lp[0] == p5_lp[1])
                 ? (hit_full[p5_region][p5_lp[1]] || hit_near[p5_region][p5_lp[1]])
                 : hit_full[p5_region][p5_lp[1]];

  for (genvar c = 0; c < 2; c++) begin : g_store
    assign store[c]      = p5_accept[c] && !over[c];
    assign drop[c]       = p5_accept[c] && over[c];
    assign seed_store[c] = p5_seed[c] && !seed_index[c][3];
  end

  // Counters of the open event
  // A region's counters are cleared after its event claims it, which is safe
  // because the previous event of that region has left the pipeline.
  for (genvar r = 0; r < 2; r++) begin : g_counters
    logic       count_clk;
    logic       update;
    logic [1:0] region_over;
    logic [1:0] region_store;
    logic [3:0] region_seed_index [2];
    logic [1:0] region_seed_store;

    // The full and seed tests are repeated on this region's counters, to keep
    // the region select off the path into them. The region flag only enables
    // the clock, which otherwise runs just for a clear.
    assign region_over[0] = hit_full[r][p5_lp[0]];
    assign region_over[1] = (p5_accept[0] && p5_lp[0] == p5_lp[1])
                          ? (hit_full[r][p5_lp[1]] || hit_near[r][p5_lp[1]])
                          : hit_full[r][p5_lp[1]];

    assign region_seed_index[0] = seed_count[r][p5_arm_projection[0]];
    assign region_seed_index[1] = seed_count[r][p5_arm_projection[1]] + {3'd0, p5_seed[0] && p5_arm_projection[0] == p5_arm_projection[1]};

    for (genvar c = 0; c < 2; c++) begin : g_region_store
      assign region_store[c]      = p5_accept[c] && !region_over[c];
      assign region_seed_store[c] = p5_seed[c] && !region_seed_index[c][3];
    end

    assign update = p5_region == 1'(r) && (|region_store || |region_seed_store);

    vtx_clock_gate u_gate_count (
      .clk       (clk),
      .enable    (clear[r] || update),
      .scan_en   (scan_en),
      .gated_clk (count_clk)
    );

    for (genvar lp = 0; lp < 8; lp++) begin : g_lp
      logic [7:0] count;
      logic [7:0] increment;

      assign increment = {7'd0, region_store[0] && p5_lp[0] == 3'(lp)} + {7'd0, region_store[1] && p5_lp[1] == 3'(lp)};

      always_ff @(posedge count_clk) begin
        count <= clear[r] ? 8'd0 : count + increment;
      end

      assign hit_count[r][lp] = count;
      assign hit_full[r][lp]  = count[7];
      assign hit_near[r][lp]  = count == 8'd127;
    end

    for (genvar aq = 0; aq < 4; aq++) begin : g_aq
      logic [3:0] count;
      logic [3:0] increment;

      assign increment = {3'd0, region_seed_store[0] && p5_arm_projection[0] == 2'(aq)} + {3'd0, region_seed_store[1] && p5_arm_projection[1] == 2'(aq)};

      always_ff @(posedge count_clk) begin
        count <= clear[r] ? 4'd0 : count + increment;
      end

      assign seed_count[r][aq] = count;
    end
  end

  // ==========================================================================
  // P6: buffer writes, energy sums and seeds
  // ==========================================================================

  logic [1:0]         p6_accept;
  logic [1:0]         p6_store;
  logic [1:0]         p6_seed_store;
  logic               p6_close;
  logic               p6_region;
  logic               p6_arm [2];
  logic [2:0]         p6_lp [2];
  logic [6:0]         p6_store_index [2];
  logic [1:0]         p6_arm_projection [2];
  logic [2:0]         p6_seed_index [2];
  logic [9:0]         p6_energy [2];
  logic signed [15:0] p6_aligned [2];
  logic [13:0]        p6_calibrated [2];
  logic               p6_clk;

  vtx_clock_gate u_gate_p6 (
    .clk       (clk),
    .enable    (|p5_accept),
    .scan_en   (scan_en),
    .gated_clk (p6_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      p6_accept     <= 2'b00;
      p6_store      <= 2'b00;
      p6_seed_store <= 2'b00;
      p6_close      <= 1'b0;
      p6_region     <= 1'b0;
      drop_pulse    <= 2'b00;
    end else begin
      p6_accept     <= p5_accept;
      p6_store      <= store;
      p6_seed_store <= seed_store;
      p6_close      <= p5_close;
      p6_region     <= p5_region;
      drop_pulse    <= drop;
    end
  end

  always_ff @(posedge p6_clk) begin
    for (int c = 0; c < 2; c++) begin
      p6_arm[c]            <= p5_arm[c];
      p6_lp[c]             <= p5_lp[c];
      p6_store_index[c]    <= store_index[c][6:0];
      p6_arm_projection[c] <= p5_arm_projection[c];
      p6_seed_index[c]     <= seed_index[c][2:0];
      p6_energy[c]         <= p5_energy[c];
      p6_aligned[c]        <= aligned[c];
      p6_calibrated[c]     <= calibrated[c];
    end
  end

  // Hit-buffer writes
  assign wr_valid = p6_store;
  assign wr_lp    = {p6_lp[1], p6_lp[0]};
  assign wr_addr  = {p6_region, p6_store_index[1], p6_region, p6_store_index[0]};
  assign wr_data  = {15'd0, p6_arm[1], p6_aligned[1], 15'd0, p6_arm[0], p6_aligned[0]};

  // Energy increments, both lanes added per arm
  logic        p7_added;
  logic        p7_close;
  logic        p7_region;
  logic        p7_clk;
  logic [14:0] p7_increment [2];

  always_ff @(posedge record_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      p7_added  <= 1'b0;
      p7_close  <= 1'b0;
      p7_region <= 1'b0;
    end else begin
      p7_added  <= |p6_accept;
      p7_close  <= p6_close;
      p7_region <= p6_region;
    end
  end

  // Record clock
  // The P5 to P7 flags and the full flags move only with a hit or a close
  // in P4 to P7, a release, or a region change along the pipeline.
  vtx_clock_gate u_gate_record (
    .clk       (clk),
    .enable    (!rst_n_clear || p4_hit != 2'b00 || p4_close || p5_accept != 2'b00 || p5_seed != 2'b00 || p5_close
                || p6_accept != 2'b00 || p6_store != 2'b00 || p6_seed_store != 2'b00 || drop_pulse != 2'b00
                || p6_close || p7_added || p7_close || release_valid
                || (p4_region != p5_region) || (p5_region != p6_region) || (p6_region != p7_region)),
    .scan_en   (scan_en),
    .gated_clk (record_clk)
  );

  vtx_clock_gate u_gate_p7 (
    .clk       (clk),
    .enable    (|p6_accept),
    .scan_en   (scan_en),
    .gated_clk (p7_clk)
  );

  always_ff @(posedge p7_clk) begin
    for (int a = 0; a < 2; a++) begin
      logic [13:0] add_0;
      logic [13:0] add_1;
      add_0 = (p6_accept[0] && p6_arm[0] == 1'(a)) ? p6_calibrated[0] : 14'd0;
      add_1 = (p6_accept[1] && p6_arm[1] == 1'(a)) ? p6_calibrated[1] : 14'd0;
      p7_increment[a] <= 15'(add_0) + 15'(add_1);
    end
  end

  // Energy sums
  logic [19:0] energy_sum [2][2];

  for (genvar r = 0; r < 2; r++) begin : g_energy
    logic sum_clk;

    vtx_clock_gate u_gate_sum (
      .clk       (clk),
      .enable    (clear[r] || (p7_region == 1'(r) && p7_added)),
      .scan_en   (scan_en),
      .gated_clk (sum_clk)
    );

    for (genvar a = 0; a < 2; a++) begin : g_arm
      logic [19:0] sum;
      logic [20:0] sum_next;

      assign sum_next = {1'b0, sum} + 21'(p7_increment[a]);

      always_ff @(posedge sum_clk) begin
        if (clear[r]) begin
          sum <= 20'd0;
        end else if (sum_next[20]) begin
          sum <= 20'hfffff;
        end else begin
          sum <= sum_next[19:0];
        end
      end

      assign energy_sum[r][a] = sum;
    end

    assign rec_energy_e[20 * r +: 20] = energy_sum[r][0];
    assign rec_energy_p[20 * r +: 20] = energy_sum[r][1];
  end

  // Seed lists, one gated entry each
  for (genvar r = 0; r < 2; r++) begin : g_seed_region
    for (genvar aq = 0; aq < 4; aq++) begin : g_seed_list
      for (genvar i = 0; i < 8; i++) begin : g_seed
        localparam int K = 32 * r + 8 * aq + i;

        logic        write_0;
        logic        write_1;
        logic        seed_clk;
        logic [15:0] seed_position;
        logic [9:0]  seed_energy;

        assign write_0 = p6_seed_store[0] && p6_region == 1'(r) && p6_arm_projection[0] == 2'(aq) && p6_seed_index[0] == 3'(i);
        assign write_1 = p6_seed_store[1] && p6_region == 1'(r) && p6_arm_projection[1] == 2'(aq) && p6_seed_index[1] == 3'(i);

        vtx_clock_gate u_gate_seed (
          .clk       (clk),
          .enable    (write_0 || write_1),
          .scan_en   (scan_en),
          .gated_clk (seed_clk)
        );

        always_ff @(posedge seed_clk) begin
          seed_position <= write_0 ? p6_aligned[0] : p6_aligned[1];
          seed_energy   <= write_0 ? p6_energy[0] : p6_energy[1];
        end

        assign rec_seed_pos[16 * K +: 16]    = seed_position;
        assign rec_seed_energy[10 * K +: 10] = seed_energy;
      end
    end
  end

  // ==========================================================================
  // Records
  // ==========================================================================

  // Port packing, with r region, a arm, q projection, i seed and
  // lp = 2 * layer + projection:
  //   rec_number       [8 * r +: 8]
  //   rec_energy_e/p   [20 * r +: 20]
  //   rec_hit_count    [8 * (8 * r + lp) +: 8]
  //   rec_seed_count   [4 * (4 * r + 2 * a + q) +: 4]
  //   rec_seed_pos     [16 * (32 * r + 16 * a + 8 * q + i) +: 16]
  //   rec_seed_energy  [10 * (32 * r + 16 * a + 8 * q + i) +: 10]

  for (genvar r = 0; r < 2; r++) begin : g_record
    logic       number_clk;
    logic [7:0] record_number;

    vtx_clock_gate u_gate_number (
      .clk       (clk),
      .enable    (claim[r]),
      .scan_en   (scan_en),
      .gated_clk (number_clk)
    );

    always_ff @(posedge number_clk) begin
      record_number <= event_number;
    end

    assign rec_number[8 * r +: 8] = record_number;

    for (genvar lp = 0; lp < 8; lp++) begin : g_hit_count
      assign rec_hit_count[8 * (8 * r + lp) +: 8] = hit_count[r][lp];
    end

    for (genvar aq = 0; aq < 4; aq++) begin : g_seed_count
      assign rec_seed_count[4 * (4 * r + aq) +: 4] = seed_count[r][aq];
    end
  end

  // The record is complete at the end of P7, and the buffer writes that a
  // read could meet end in P6.
  always_ff @(posedge record_clk or negedge rst_n_clear) begin
    if (!rst_n_clear) begin
      region_full <= 2'b00;
    end else begin
      for (int r = 0; r < 2; r++) begin
        if (release_now[r]) begin
          region_full[r] <= 1'b0;
        end else if (p7_close && p7_region == 1'(r)) begin
          region_full[r] <= 1'b1;
        end
      end
    end
  end

endmodule
