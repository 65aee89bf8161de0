// Stimulus and response unit behind the SRU address window.
module emu_sru (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        dma_stim_valid,
  input  logic [63:0] dma_stim_data,
  output logic        dma_stim_ready,
  output logic        dma_resp_valid,
  output logic [63:0] dma_resp_data,
  input  logic        dma_resp_ready,

  input  logic [2:0]  stim_assign_in,
  input  logic [2:0]  stim_assign_exp,
  input  logic [2:0]  resp_reserve,
  output logic [4:0]  stim_avail,
  output logic [3:0]  resp_space,

  input  logic        rd_en,
  input  logic [2:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [2:0]  wr_addr,
  input  logic [63:0] wr_data,

  output logic [63:0] fail,
  output logic [63:0] lane_en,
  output logic        resp_pending,
  output logic        seq_fail
);

  localparam logic [2:0] ADDR_STIM = 3'h7;   // 0x7FF
  localparam logic [2:0] ADDR_RESP = 3'h6;   // 0x7FE
  localparam logic [2:0] ADDR_FAIL = 3'h5;   // 0x7FD
  localparam logic [2:0] ADDR_EN = 3'h4;     // 0x7FC
  localparam logic [2:0] ADDR_COUNT = 3'h3;  // 0x7FB

  localparam int STIM_DEPTH = 16;
  localparam int RING_DEPTH = 7;             // the output register is the eighth entry

  // WINDOW DECODE

  logic pop_in;
  logic pop_exp;
  logic resp_push;
  logic fail_clear;
  logic en_load;
  logic count_load;

  assign pop_in = rd_en && rd_addr == ADDR_STIM;
  assign pop_exp = wr_en && wr_addr == ADDR_STIM;
  assign resp_push = wr_en && wr_addr == ADDR_RESP;
  assign fail_clear = wr_en && wr_addr == ADDR_FAIL;
  assign en_load = wr_en && wr_addr == ADDR_EN;
  assign count_load = wr_en && wr_addr == ADDR_COUNT;

  // STIMULUS STORE

  // A word is written once into a free entry and read in place, so entries
  // are freed out of order. The order queue below keeps the stream order.
  logic [63:0] stim_word [STIM_DEPTH];
  logic [15:0] stim_busy;
  logic [3:0]  free_entry;
  logic        stim_push;
  logic [3:0]  in_entry;                   // head of the input queue
  logic [3:0]  exp_entry;                  // head of the expected queue

  assign stim_push = dma_stim_valid && dma_stim_ready;

  always_comb begin
    free_entry = '0;
    for (int e = STIM_DEPTH - 1; e >= 0; e--) begin
      if (!stim_busy[e]) begin
        free_entry = 4'(e);
      end
    end
  end

  for (genvar e = 0; e < STIM_DEPTH; e++) begin : g_stim
    logic        word_clk;
    logic [63:0] word;

    emu_clock_gate u_gate (
      .clk     (clk),
      .en      (stim_push && free_entry == 4'(e)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= dma_stim_data;
    end

    assign stim_word[e] = word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stim_busy <= '0;
    end else begin
      stim_busy <= stim_busy
                 & ~(pop_in ? 16'd1 << in_entry : 16'd0)
                 & ~(pop_exp ? 16'd1 << exp_entry : 16'd0)
                 | (stim_push ? 16'd1 << free_entry : 16'd0);
    end
  end

  // ORDER QUEUE

  // Slot 0 holds the oldest word. Slots below assigned_count are assigned,
  // order_exp marking those of the expected queue, and the rest wait for a
  // dispatch. A used slot is squeezed out, so the queue stays packed.
  logic [3:0]  order_entry [STIM_DEPTH];
  logic [15:0] order_exp;
  logic [4:0]  order_count;
  logic [4:0]  assigned_count;
  logic [15:0] in_head;                    // slot of in_entry, one-hot
  logic [15:0] exp_head;                   // slot of exp_entry, one-hot

  logic [15:0] assigned_mask;

  assign assigned_mask = 16'((17'd1 << assigned_count) - 17'd1);

  // The bundle in the dispatch register takes the next slots, inputs first
  logic [3:0]  assign_total;
  logic [4:0]  in_end;
  logic [15:0] in_end_mask;
  logic [15:0] exp_after;

  assign assign_total = {1'b0, stim_assign_in} + {1'b0, stim_assign_exp};
  assign in_end = assigned_count + {2'd0, stim_assign_in};
  assign in_end_mask = 16'((17'd1 << in_end) - 17'd1);
  assign exp_after = assigned_mask & order_exp | ~assigned_mask & ~in_end_mask;

  // A word is assigned at least two edges before its first use, so the
  // heads for the next cycle need only the slots assigned now, and a pop
  // always finds its word at the registered head. Both candidates for each
  // head come from registers and the pop only picks one, to keep the
  // find-first chains off the path from the crossbar. A chain runs over all
  // slots and is masked afterwards, which gives the same slot because
  // assigned_mask covers the lowest ones.
  logic [15:0] in_marks;
  logic [15:0] in_rest;
  logic [15:0] exp_rest;
  logic [15:0] in_first;
  logic [15:0] exp_first;
  logic [15:0] in_second;
  logic [15:0] exp_second;
  logic [15:0] in_pick;
  logic [15:0] exp_pick;

  assign in_marks = ~order_exp;
  assign in_rest = in_marks & ~in_head;
  assign exp_rest = order_exp & ~exp_head;
  assign in_first = assigned_mask & in_marks & (~in_marks + 16'd1);
  assign exp_first = assigned_mask & order_exp & (~order_exp + 16'd1);
  assign in_second = assigned_mask & in_rest & (~in_rest + 16'd1);
  assign exp_second = assigned_mask & exp_rest & (~exp_rest + 16'd1);
  assign in_pick = pop_in ? in_second : in_first;
  assign exp_pick = pop_exp ? exp_second : exp_first;

  logic [3:0]  in_first_entry;
  logic [3:0]  exp_first_entry;
  logic [3:0]  in_second_entry;
  logic [3:0]  exp_second_entry;
  logic [3:0]  in_entry_next;
  logic [3:0]  exp_entry_next;

  always_comb begin
    in_first_entry = '0;
    exp_first_entry = '0;
    in_second_entry = '0;
    exp_second_entry = '0;
    for (int s = 0; s < STIM_DEPTH; s++) begin
      in_first_entry = in_first_entry | (in_first[s] ? order_entry[s] : 4'd0);
      exp_first_entry = exp_first_entry | (exp_first[s] ? order_entry[s] : 4'd0);
      in_second_entry = in_second_entry | (in_second[s] ? order_entry[s] : 4'd0);
      exp_second_entry = exp_second_entry | (exp_second[s] ? order_entry[s] : 4'd0);
    end
  end

  assign in_entry_next = pop_in ? in_second_entry : in_first_entry;
  assign exp_entry_next = pop_exp ? exp_second_entry : exp_first_entry;

  // Squeeze out used slots and append the pushed word
  logic [15:0] in_above;
  logic [15:0] exp_above;
  logic [15:0] in_seen;
  logic [15:0] exp_seen;
  logic [15:0] shift_one;
  logic [15:0] shift_two;
  logic [1:0]  pop_count;
  logic [4:0]  push_slot;
  logic [4:0]  order_count_next;
  logic [3:0]  entry_ext [STIM_DEPTH + 2];
  logic [17:0] exp_ext;
  logic [17:0] in_pick_ext;
  logic [17:0] exp_pick_ext;
  logic [3:0]  entry_next [STIM_DEPTH];
  logic [15:0] exp_next;
  logic [15:0] in_head_next;
  logic [15:0] exp_head_next;

  // Slots at and above each head
  always_comb begin
    for (int s = 0; s < STIM_DEPTH; s++) begin
      in_above[s] = |(in_head & (16'hFFFF >> (STIM_DEPTH - 1 - s)));
      exp_above[s] = |(exp_head & (16'hFFFF >> (STIM_DEPTH - 1 - s)));
    end
  end

  assign in_seen = pop_in ? in_above : '0;
  assign exp_seen = pop_exp ? exp_above : '0;
  assign shift_one = in_seen | exp_seen;
  assign shift_two = {in_seen[15], in_seen[15:1]} & {exp_seen[15], exp_seen[15:1]};
  assign pop_count = {1'b0, pop_in} + {1'b0, pop_exp};
  assign push_slot = order_count - {3'd0, pop_count};
  assign order_count_next = push_slot + {4'd0, stim_push};
  assign exp_ext = {2'b00, exp_after};
  assign in_pick_ext = {2'b00, in_pick};
  assign exp_pick_ext = {2'b00, exp_pick};

  always_comb begin
    for (int s = 0; s < STIM_DEPTH; s++) begin
      entry_ext[s] = order_entry[s];
    end
    entry_ext[STIM_DEPTH] = '0;
    entry_ext[STIM_DEPTH + 1] = '0;
  end

  always_comb begin
    for (int s = 0; s < STIM_DEPTH; s++) begin
      if (shift_two[s]) begin
        entry_next[s] = entry_ext[s + 2];
        exp_next[s] = exp_ext[s + 2];
        in_head_next[s] = in_pick_ext[s + 2];
        exp_head_next[s] = exp_pick_ext[s + 2];
      end else if (shift_one[s]) begin
        entry_next[s] = entry_ext[s + 1];
        exp_next[s] = exp_ext[s + 1];
        in_head_next[s] = in_pick_ext[s + 1];
        exp_head_next[s] = exp_pick_ext[s + 1];
      end else begin
        entry_next[s] = entry_ext[s];
        exp_next[s] = exp_ext[s];
        in_head_next[s] = in_pick_ext[s];
        exp_head_next[s] = exp_pick_ext[s];
      end
      if (stim_push && push_slot == 5'(s)) begin
        entry_next[s] = free_entry;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < STIM_DEPTH; s++) begin
      order_entry[s] <= entry_next[s];
    end
    order_exp <= exp_next;
    in_head <= in_head_next;
    exp_head <= exp_head_next;
    in_entry <= in_entry_next;
    exp_entry <= exp_entry_next;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      order_count <= '0;
      assigned_count <= '0;
      stim_avail <= '0;
      dma_stim_ready <= 1'b0;
    end else begin
      order_count <= order_count_next;
      assigned_count <= assigned_count + {1'b0, assign_total} - {3'd0, pop_count};
      stim_avail <= stim_avail + {4'd0, stim_push} - {1'b0, assign_total};
      dma_stim_ready <= order_count_next != 5'(STIM_DEPTH);
    end
  end

  // RESPONSE FIFO

  // Seven ring entries and the output register hold the eight words. The
  // ring only fills while the output register is full, so the output
  // register alone tells whether a word is pending.
  logic [63:0] resp_word [RING_DEPTH];
  logic [63:0] ring_out;
  logic [2:0]  ring_head;
  logic [2:0]  ring_tail;
  logic [2:0]  ring_count;
  logic        out_free;
  logic        ring_read;
  logic        ring_write;
  logic        out_clk;

  assign out_free = !dma_resp_valid || dma_resp_ready;
  assign ring_read = out_free && ring_count != 3'd0;
  assign ring_write = resp_push && !(out_free && ring_count == 3'd0);
  assign resp_pending = dma_resp_valid;

  for (genvar e = 0; e < RING_DEPTH; e++) begin : g_ring
    logic        word_clk;
    logic [63:0] word;

    emu_clock_gate u_gate (
      .clk     (clk),
      .en      (ring_write && ring_tail == 3'(e)),
      .test_en (scan_en),
      .gclk    (word_clk)
    );

    always_ff @(posedge word_clk) begin
      word <= wr_data;
    end

    assign resp_word[e] = word;
  end

  always_comb begin
    ring_out = '0;
    for (int e = 0; e < RING_DEPTH; e++) begin
      ring_out = ring_out | (ring_head == 3'(e) ? resp_word[e] : 64'd0);
    end
  end

  emu_clock_gate u_out_gate (
    .clk     (clk),
    .en      (ring_read || out_free && resp_push),
    .test_en (scan_en),
    .gclk    (out_clk)
  );

  always_ff @(posedge out_clk) begin
    dma_resp_data <= ring_read ? ring_out : wr_data;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dma_resp_valid <= 1'b0;
      ring_head <= '0;
      ring_tail <= '0;
      ring_count <= '0;
      resp_space <= 4'd8;
    end else begin
      if (out_free) begin
        dma_resp_valid <= ring_read || resp_push;
      end
      if (ring_read) begin
        ring_head <= ring_head == 3'(RING_DEPTH - 1) ? 3'd0 : ring_head + 3'd1;
      end
      if (ring_write) begin
        ring_tail <= ring_tail == 3'(RING_DEPTH - 1) ? 3'd0 : ring_tail + 3'd1;
      end
      ring_count <= ring_count + {2'd0, ring_write} - {2'd0, ring_read};
      // A reservation turns into a word at its push, so only the DMA frees space
      resp_space <= resp_space - {1'b0, resp_reserve} + {3'd0, dma_resp_valid && dma_resp_ready};
    end
  end

  // WINDOW REGISTERS

  logic [63:0] fail_next;
  logic [31:0] compare_count;

  always_comb begin
    if (pop_exp) begin
      fail_next = fail | (wr_data ^ stim_word[exp_entry]) & lane_en;
    end else if (fail_clear) begin
      fail_next = fail & ~wr_data;
    end else begin
      fail_next = fail;
    end
  end

  logic en_clk;

  emu_clock_gate u_en_gate (
    .clk     (clk),
    .en      (en_load),
    .test_en (scan_en),
    .gclk    (en_clk)
  );

  always_ff @(posedge en_clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_en <= '1;
    end else begin
      lane_en <= wr_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fail <= '0;
      compare_count <= '0;
      seq_fail <= 1'b0;
    end else begin
      fail <= fail_next;
      seq_fail <= |fail_next;
      if (count_load) begin
        compare_count <= wr_data[31:0];
      end else if (pop_exp) begin
        compare_count <= compare_count + 32'd1;
      end
    end
  end

  // Read data for cycle 5, like an SRAM output
  always_ff @(posedge clk) begin
    case (rd_addr)
      ADDR_STIM: rd_data <= stim_word[in_entry];
      ADDR_RESP: rd_data <= lane_en & ~fail;
      ADDR_FAIL: rd_data <= fail;
      ADDR_EN: rd_data <= lane_en;
      ADDR_COUNT: rd_data <= {32'd0, compare_count};
      default: rd_data <= '0;
    endcase
  end

endmodule
