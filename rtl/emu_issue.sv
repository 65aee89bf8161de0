// Bundle buffer, hazard checks, launch delays and dispatch register of the core.
module emu_issue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seq_op_valid,
  input  logic [383:0] seq_op_bundle,
  output logic         seq_op_ready,
  output logic         seq_busy,
  output logic         disp_valid,
  output logic [383:0] disp_slot,
  output logic [19:0]  disp_delay,
  output logic [2:0]   stim_assign_in,
  output logic [2:0]   stim_assign_exp,
  output logic [2:0]   resp_reserve,
  input  logic [4:0]   stim_avail,
  input  logic [3:0]   resp_space,
  output logic         stat_dispatch,
  output logic         stat_hold,
  output logic         stat_stim_wait
);

  localparam logic [10:0] ADDR_STIM = 11'h7FF;
  localparam logic [10:0] ADDR_RESP = 11'h7FE;
  localparam logic [3:0]  DRAIN_CYCLES = 4'd12;

  logic hold;
  logic dispatch;
  logic accept;

  // INPUT BUFFER
  logic         input_valid;
  logic [383:0] input_bundle;
  logic [3:0]   input_stim_read;    // slot reads 0x7FF
  logic [3:0]   input_stim_write;   // slot writes 0x7FF
  logic [3:0]   input_resp_write;   // slot writes 0x7FE
  logic         skid_valid;
  logic [383:0] skid_bundle;
  logic [3:0]   skid_stim_read;
  logic [3:0]   skid_stim_write;
  logic [3:0]   skid_resp_write;
  logic         skid_valid_next;
  logic         input_free;
  logic [3:0]   port_stim_read;
  logic [3:0]   port_stim_write;
  logic [3:0]   port_resp_write;

  assign accept = seq_op_valid && seq_op_ready;
  assign dispatch = input_valid && !hold;
  assign input_free = !input_valid || !hold;
  assign skid_valid_next = skid_valid ? !input_free : (accept && !input_free);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      skid_valid <= 1'b0;
      seq_op_ready <= 1'b0;
    end else begin
      if (input_free) begin
        input_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      seq_op_ready <= !skid_valid_next;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      port_stim_read[i] = (seq_op_bundle[96*i+78 +: 6] != 6'd63) && (seq_op_bundle[96*i+67 +: 11] == ADDR_STIM);
      port_stim_write[i] = seq_op_bundle[96*i+84] && (seq_op_bundle[96*i+85 +: 11] == ADDR_STIM);
      port_resp_write[i] = seq_op_bundle[96*i+84] && (seq_op_bundle[96*i+85 +: 11] == ADDR_RESP);
    end
  end

  always_ff @(posedge clk) begin
    if (input_free) begin
      input_bundle <= skid_valid ? skid_bundle : seq_op_bundle;
      input_stim_read <= skid_valid ? skid_stim_read : port_stim_read;
      input_stim_write <= skid_valid ? skid_stim_write : port_stim_write;
      input_resp_write <= skid_valid ? skid_resp_write : port_resp_write;
    end
    if (!skid_valid) begin
      skid_bundle <= seq_op_bundle;
      skid_stim_read <= port_stim_read;
      skid_stim_write <= port_stim_write;
      skid_resp_write <= port_resp_write;
    end
  end

  // INPUT REGISTER FIELDS
  logic [43:0] input_gw_addr;
  logic [23:0] input_gr_dst;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      input_gw_addr[11*i +: 11] = input_bundle[96*i+85 +: 11];
      input_gr_dst[6*i +: 6] = input_bundle[96*i+78 +: 6];
    end
  end

  // LAUNCH DELAYS
  logic [7:0]  read_delay;
  logic [11:0] write_delay;
  logic [2:0]  empty_cycles;

  emu_issue_delay u_delay (
    .bundle       (input_bundle),
    .read_delay   (read_delay),
    .write_delay  (write_delay),
    .empty_cycles (empty_cycles)
  );

  // DISPATCH REGISTER
  // The slot and delays load every cycle and the clusters qualify them with disp_valid.
  logic [2:0] disp_empty;
  logic [2:0] stim_reads;
  logic [2:0] stim_writes;
  logic [2:0] resp_writes;
  logic [3:0] stim_assigned;    // stim_assign_in plus stim_assign_exp

  always_comb begin
    stim_reads = '0;
    stim_writes = '0;
    resp_writes = '0;
    for (int i = 0; i < 4; i++) begin
      stim_reads = stim_reads + 3'(input_stim_read[i]);
      stim_writes = stim_writes + 3'(input_stim_write[i]);
      resp_writes = resp_writes + 3'(input_resp_write[i]);
    end
  end

  always_ff @(posedge clk) begin
    disp_slot <= input_bundle;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      disp_valid <= 1'b0;
      disp_delay <= '0;
      disp_empty <= '0;
      stim_assign_in <= '0;
      stim_assign_exp <= '0;
      resp_reserve <= '0;
      stim_assigned <= '0;
    end else begin
      disp_valid <= dispatch;
      if (input_valid) begin
        for (int i = 0; i < 4; i++) begin
          disp_delay[5*i +: 5] <= {write_delay[3*i +: 3], read_delay[2*i +: 2]};
        end
        disp_empty <= empty_cycles;
      end
      stim_assign_in <= dispatch ? stim_reads : 3'd0;
      stim_assign_exp <= dispatch ? stim_writes : 3'd0;
      resp_reserve <= dispatch ? resp_writes : 3'd0;
      stim_assigned <= dispatch ? 4'(stim_reads) + 4'(stim_writes) : 4'd0;
    end
  end

  // SCOREBOARD
  // Only the last dispatched bundle and the one before can hold, because the empty cycles
  // of a bundle outlast its windows. Each write and fill has a counter of the cycles it
  // still holds. A window is at least two cycles long, so in its dispatch cycle a bundle
  // holds by its valid bits and its counters load from disp_delay one cycle later.
  logic [43:0]     last_gw_addr;
  logic [23:0]     last_gr_dst;
  logic [43:0]     older_gw_addr;
  logic [23:0]     older_gr_dst;
  logic [7:0]      fresh_valid;     // {fill, write} valid bits in the dispatch register
  logic [7:0][2:0] last_count;
  logic [7:0][2:0] prior_count;
  logic [7:0][2:0] aged_count;      // the last bundle's counters for the next cycle
  logic [7:0]      last_alive;
  logic [7:0]      prior_alive;

  always_ff @(posedge clk) begin
    if (disp_valid) begin
      for (int i = 0; i < 4; i++) begin
        last_gw_addr[11*i +: 11] <= disp_slot[96*i+85 +: 11];
        last_gr_dst[6*i +: 6] <= disp_slot[96*i+78 +: 6];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      older_gw_addr[11*i +: 11] = disp_valid ? disp_slot[96*i+85 +: 11] : last_gw_addr[11*i +: 11];
      older_gr_dst[6*i +: 6] = disp_valid ? disp_slot[96*i+78 +: 6] : last_gr_dst[6*i +: 6];
      fresh_valid[i] = disp_slot[96*i+84];
      fresh_valid[i+4] = disp_slot[96*i+78 +: 6] != 6'd63;
    end
  end

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      if (disp_valid) begin
        aged_count[i] = fresh_valid[i] ? 3'd1 + disp_delay[5*i+2 +: 3] : 3'd0;
        aged_count[i+4] = fresh_valid[i+4] ? 3'd1 + 3'(disp_delay[5*i +: 2]) : 3'd0;
      end else begin
        aged_count[i] = last_count[i] - 3'(last_count[i] != 3'd0);
        aged_count[i+4] = last_count[i+4] - 3'(last_count[i+4] != 3'd0);
      end
    end
    for (int k = 0; k < 8; k++) begin
      last_alive[k] = disp_valid ? fresh_valid[k] : (last_count[k] != 3'd0);
      prior_alive[k] = prior_count[k] != 3'd0;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_count <= '0;
      prior_count <= '0;
    end else begin
      last_count <= aged_count;
      for (int k = 0; k < 8; k++) begin
        prior_count[k] <= dispatch ? aged_count[k] : prior_count[k] - 3'(prior_count[k] != 3'd0);
      end
    end
  end

  // HAZARD MATCHES
  // A bundle is compared as it arrives, against the input register and the last dispatched
  // bundle, so that the hold decision reads registered match bits. Those two are the ones
  // it meets later, because neither changes while it waits in the skid.
  logic [3:0] port_write_hit_input;
  logic [3:0] port_fill_hit_input;
  logic [3:0] port_write_hit_last;
  logic [3:0] port_fill_hit_last;
  logic [7:0] last_match;       // {fill, write} hits of the input register on the last bundle
  logic [7:0] prior_match;      // the same on the bundle before
  logic [7:0] skid_last_match;  // the same for the skid, once the input register has gone
  logic [7:0] skid_prior_match;

  emu_issue_match u_match_input (
    .candidate     (seq_op_bundle),
    .older_gw_addr (input_gw_addr),
    .older_gr_dst  (input_gr_dst),
    .write_hit     (port_write_hit_input),
    .fill_hit      (port_fill_hit_input)
  );

  emu_issue_match u_match_last (
    .candidate     (seq_op_bundle),
    .older_gw_addr (older_gw_addr),
    .older_gr_dst  (older_gr_dst),
    .write_hit     (port_write_hit_last),
    .fill_hit      (port_fill_hit_last)
  );

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_last_match <= {port_fill_hit_input, port_write_hit_input};
      skid_prior_match <= {port_fill_hit_last, port_write_hit_last};
    end
  end

  // With the buffer empty, the bundle before the last has closed its windows.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_match <= '0;
      prior_match <= '0;
    end else if (!input_valid) begin
      last_match <= {port_fill_hit_last, port_write_hit_last};
      prior_match <= '0;
    end else if (dispatch) begin
      if (skid_valid) begin
        last_match <= skid_last_match;
        prior_match <= skid_prior_match;
      end else begin
        last_match <= {port_fill_hit_input, port_write_hit_input};
        prior_match <= {port_fill_hit_last, port_write_hit_last};
      end
    end
  end

  // EMPTY CYCLES
  logic [2:0] empty_count;
  logic       empty_owed;

  assign empty_owed = disp_valid ? (disp_empty != 3'd0) : (empty_count != 3'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      empty_count <= '0;
    end else if (disp_valid) begin
      empty_count <= disp_empty - 3'(disp_empty != 3'd0);
    end else begin
      empty_count <= empty_count - 3'(empty_count != 3'd0);
    end
  end

  // SRU ACCOUNTING
  // Need and room are compared as thermometer codes, so the late stim_avail and resp_space
  // from the south end of the hub meet only a compare against a registered sum.
  function automatic logic [4:1] at_least(input logic [3:0] bits);
    at_least[1] = |bits;
    at_least[2] = (bits[0] && bits[1]) || (bits[0] && bits[2]) || (bits[0] && bits[3]) || (bits[1] && bits[2]) || (bits[1] && bits[3]) || (bits[2] && bits[3]);
    at_least[3] = (bits[0] && bits[1] && bits[2]) || (bits[0] && bits[1] && bits[3]) || (bits[0] && bits[2] && bits[3]) || (bits[1] && bits[2] && bits[3]);
    at_least[4] = &bits;
  endfunction

  logic [4:0] read_need;
  logic [4:0] write_need;
  logic [8:1] stim_need;        // bit k: the bundle uses at least k words
  logic [8:1] stim_room;        // bit k: at least k words are unassigned
  logic [4:1] resp_need;
  logic [4:1] resp_room;
  logic       stim_short;
  logic       resp_short;

  assign read_need = {at_least(input_stim_read), 1'b1};
  assign write_need = {at_least(input_stim_write), 1'b1};
  assign resp_need = at_least(input_resp_write);

  always_comb begin
    stim_need = '0;
    for (int k = 1; k <= 8; k++) begin
      for (int a = 0; a <= 4; a++) begin
        if ((k - a >= 0) && (k - a <= 4)) begin
          stim_need[k] = stim_need[k] || (read_need[a] && write_need[k-a]);
        end
      end
      stim_room[k] = {1'b0, stim_avail} >= 5'(stim_assigned) + 5'(k);
    end
    for (int k = 1; k <= 4; k++) begin
      resp_room[k] = resp_space >= 4'(resp_reserve) + 4'(k);
    end
  end

  assign stim_short = |(stim_need & ~stim_room);
  assign resp_short = |(resp_need & ~resp_room);

  // HOLD
  logic hazard;

  assign hazard = |(last_match & last_alive) || |(prior_match & prior_alive);
  assign hold = hazard || stim_short || resp_short || empty_owed;

  // STATUS
  logic [3:0] drain_count;

  assign stat_dispatch = disp_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stat_hold <= 1'b0;
      stat_stim_wait <= 1'b0;
      drain_count <= '0;
      seq_busy <= 1'b0;
    end else begin
      stat_hold <= input_valid && hold;
      stat_stim_wait <= input_valid && stim_short;
      if (dispatch) begin
        drain_count <= DRAIN_CYCLES;
      end else if (drain_count != 4'd0) begin
        drain_count <= drain_count - 4'd1;
      end
      seq_busy <= accept || input_valid || (drain_count != 4'd0);
    end
  end

  // ASSERTIONS
  function automatic logic [3:0] read_arrivals(input logic valid, input logic [383:0] slots, input logic [19:0] delay, input int target, input int late);
    read_arrivals = '0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] page;
      page = slots[96*i+70 +: 8];
      if (valid && (slots[96*i+78 +: 6] != 6'd63) && (int'(delay[5*i +: 2]) == late)) begin
        read_arrivals[i] = (&page) ? (target == 4) : (target == int'(page[7:6]));
      end
    end
  endfunction

  function automatic logic [3:0] write_arrivals(input logic valid, input logic [383:0] slots, input logic [19:0] delay, input int target, input int late);
    write_arrivals = '0;
    for (int i = 0; i < 4; i++) begin
      logic [7:0] page;
      page = slots[96*i+88 +: 8];
      if (valid && slots[96*i+84] && (int'(delay[5*i+2 +: 3]) == late)) begin
        write_arrivals[i] = (&page) ? (target == 4) : (target == int'(page[7:6]));
      end
    end
  endfunction

  // Bundle latency: an accepted bundle that finds the buffer empty is in the input register
  // in its cycle 1 and, when not held, in the dispatch register in cycle 2.
  assert property (@(posedge clk) disable iff (!rst_n)
    (accept && !input_valid) |=> (input_valid && (input_bundle == $past(seq_op_bundle))));

  assert property (@(posedge clk) disable iff (!rst_n)
    ($past(accept && !input_valid) && !hold) |=> (disp_valid && (disp_slot == $past(seq_op_bundle, 2))));

  // Words and pushes assigned in the dispatch register are on hand in the SRU.
  assert property (@(posedge clk) disable iff (!rst_n)
    disp_valid |-> (5'(stim_assign_in) + 5'(stim_assign_exp) <= stim_avail));

  assert property (@(posedge clk) disable iff (!rst_n)
    disp_valid |-> (4'(resp_reserve) <= resp_space));

  // One read and one write a target a cycle. A read with delay k reaches its target 3+k
  // cycles after the dispatch register and a write 5+k cycles after it.
  for (genvar target = 0; target < 5; target++) begin : g_target_assert
    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({$past(read_arrivals(disp_valid, disp_slot, disp_delay, target, 0), 3),
                $past(read_arrivals(disp_valid, disp_slot, disp_delay, target, 1), 4),
                $past(read_arrivals(disp_valid, disp_slot, disp_delay, target, 2), 5),
                $past(read_arrivals(disp_valid, disp_slot, disp_delay, target, 3), 6)}));

    assert property (@(posedge clk) disable iff (!rst_n)
      $onehot0({$past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 0), 5),
                $past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 1), 6),
                $past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 2), 7),
                $past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 3), 8),
                $past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 4), 9),
                $past(write_arrivals(disp_valid, disp_slot, disp_delay, target, 5), 10)}));
  end

endmodule
