// Proof that an input read and a compare of 0x7FF never reach the SRU in one cycle.
module sru_pop (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         seq_op_valid,
  input  logic [383:0] seq_op_bundle,
  input  logic [4:0]   stim_avail,
  input  logic [3:0]   resp_space
);

  localparam logic [10:0] ADDR_STIM = 11'h7FF;

  // ISSUE UNIT
  // stim_avail and resp_space are left free, which covers every pattern of DMA
  // stalls. The ports from issue_input_valid down are internal registers of
  // emu_issue, made ports by the expose command of the proof script.
  logic         seq_op_ready;
  logic         seq_busy;
  logic         disp_valid;
  logic [383:0] disp_slot;
  logic [19:0]  disp_delay;
  logic [2:0]   stim_assign_in;
  logic [2:0]   stim_assign_exp;
  logic [2:0]   resp_reserve;
  logic         stat_dispatch;
  logic         stat_hold;
  logic         stat_stim_wait;

  logic            issue_input_valid;
  logic [383:0]    issue_input_bundle;
  logic            issue_skid_valid;
  logic [383:0]    issue_skid_bundle;
  logic [7:0]      issue_last_match;
  logic [7:0]      issue_prior_match;
  logic [7:0]      issue_skid_last_match;
  logic [7:0]      issue_skid_prior_match;
  logic [7:0][2:0] issue_last_count;
  logic [7:0][2:0] issue_prior_count;
  logic [43:0]     issue_last_gw_addr;
  logic [23:0]     issue_last_gr_dst;
  logic [2:0]      issue_empty_count;

  emu_issue u_issue (
    .clk              (clk),
    .rst_n            (rst_n),
    .seq_op_valid     (seq_op_valid),
    .seq_op_bundle    (seq_op_bundle),
    .seq_op_ready     (seq_op_ready),
    .seq_busy         (seq_busy),
    .disp_valid       (disp_valid),
    .disp_slot        (disp_slot),
    .disp_delay       (disp_delay),
    .stim_assign_in   (stim_assign_in),
    .stim_assign_exp  (stim_assign_exp),
    .resp_reserve     (resp_reserve),
    .stim_avail       (stim_avail),
    .resp_space       (resp_space),
    .stat_dispatch    (stat_dispatch),
    .stat_hold        (stat_hold),
    .stat_stim_wait   (stat_stim_wait),
    .input_valid      (issue_input_valid),
    .input_bundle     (issue_input_bundle),
    .skid_valid       (issue_skid_valid),
    .skid_bundle      (issue_skid_bundle),
    .last_match       (issue_last_match),
    .prior_match      (issue_prior_match),
    .skid_last_match  (issue_skid_last_match),
    .skid_prior_match (issue_skid_prior_match),
    .last_count       (issue_last_count),
    .prior_count      (issue_prior_count),
    .last_gw_addr     (issue_last_gw_addr),
    .last_gr_dst      (issue_last_gr_dst),
    .empty_count      (issue_empty_count)
  );

  // RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // REQUESTS OF THE DISPATCH REGISTER
  // A cluster sends a read with delay dr to the crossbar 1+dr cycles after the
  // dispatch cycle and a write with delay dw 3+dw cycles after it. The crossbar's
  // station adds one cycle.
  logic [3:0]      read_present;
  logic [3:0]      write_present;
  logic [3:0][4:0] read_start;
  logic [3:0][9:0] write_start;
  logic [3:0][4:0] read_new;     // reads of the SRU window
  logic [3:0][9:0] write_new;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_present[i] = disp_valid && (disp_slot[96*i+78 +: 6] != 6'd63);
      write_present[i] = disp_valid && disp_slot[96*i+84];
      read_start[i] = read_present[i] ? 5'd1 << disp_delay[5*i +: 2] : 5'd0;
      write_start[i] = write_present[i] ? 10'd4 << disp_delay[5*i+2 +: 3] : 10'd0;
      read_new[i] = (&disp_slot[96*i+70 +: 8]) ? read_start[i] : 5'd0;
      write_new[i] = (&disp_slot[96*i+88 +: 8]) ? write_start[i] : 10'd0;
    end
  end

  // REQUESTS IN FLIGHT
  // Bit d of a cluster's vector is set while a request is d cycles from the
  // cluster's launch register. The busy vectors hold every request and the due
  // vectors those of the SRU window, with the low address bits beside them.
  // Bank requests do not go on to the crossbar, which never routes them to the
  // SRU. A reset drops every request, as it clears the launch registers.
  logic [3:0][4:0]      read_busy;
  logic [3:0][9:0]      write_busy;
  logic [3:0][4:0]      read_due;
  logic [3:0][4:0][2:0] read_low;
  logic [3:0][9:0]      write_due;
  logic [3:0][9:0][2:0] write_low;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy <= '0;
      write_busy <= '0;
      read_due <= '0;
      write_due <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        read_busy[i] <= (read_busy[i] >> 1) | read_start[i];
        write_busy[i] <= (write_busy[i] >> 1) | write_start[i];
        read_due[i] <= (read_due[i] >> 1) | read_new[i];
        write_due[i] <= (write_due[i] >> 1) | write_new[i];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < 4; d++) begin
        read_low[i][d] <= read_new[i][d] ? disp_slot[96*i+67 +: 3] : read_low[i][d+1];
      end
      read_low[i][4] <= disp_slot[96*i+67 +: 3];
      for (int d = 0; d < 9; d++) begin
        write_low[i][d] <= write_new[i][d] ? disp_slot[96*i+85 +: 3] : write_low[i][d+1];
      end
      write_low[i][9] <= disp_slot[96*i+85 +: 3];
    end
  end

  // CROSSBAR
  logic [43:0]  gr_req_addr;
  logic [3:0]   gr_req_valid;
  logic [43:0]  gw_addr;
  logic [3:0]   gw_valid;
  logic         sru_rd_en;
  logic [2:0]   sru_rd_addr;
  logic         sru_wr_en;
  logic [2:0]   sru_wr_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      gr_req_valid[i] = read_due[i][0];
      gr_req_addr[11*i +: 11] = {8'hFF, read_low[i][0]};
      gw_valid[i] = write_due[i][0];
      gw_addr[11*i +: 11] = {8'hFF, write_low[i][0]};
    end
  end

  emu_xbar u_xbar (
    .clk          (clk),
    .rst_n        (rst_n),
    .gr_req_valid (gr_req_valid),
    .gr_req_addr  (gr_req_addr),
    .gr_data      (),
    .gw_valid     (gw_valid),
    .gw_addr      (gw_addr),
    .gw_data      (256'd0),
    .bank_rd_en   (),
    .bank_rd_addr (),
    .bank_rd_data (256'd0),
    .bank_wr_en   (),
    .bank_wr_addr (),
    .bank_wr_data (),
    .sru_rd_en    (sru_rd_en),
    .sru_rd_addr  (sru_rd_addr),
    .sru_rd_data  (64'd0),
    .sru_wr_en    (sru_wr_en),
    .sru_wr_addr  (sru_wr_addr),
    .sru_wr_data  ()
  );

  // PROPERTY
  // The SRU's decode of an input pop and an expected pop.
  logic pop_in;
  logic pop_exp;

  assign pop_in = sru_rd_en && sru_rd_addr == 3'd7;
  assign pop_exp = sru_wr_en && sru_wr_addr == 3'd7;

  always_comb begin
    if (started) begin
      sru_pop_one: assert (!(pop_in && pop_exp));
    end
  end

  // REACHED CASES
  // The pops one cycle apart either way, and an input pop beside another window write.
  logic pop_in_before;
  logic pop_exp_before;

  always_ff @(posedge clk) begin
    pop_in_before <= pop_in;
    pop_exp_before <= pop_exp;
  end

  always_comb begin
    if (started && rst_n) begin
      cover (pop_in && pop_exp_before);
      cover (pop_exp && pop_in_before);
      cover (pop_in && sru_wr_en);
    end
  end

  // INVARIANTS
  // Matches of the buffered bundles against the bundles that they are held for.
  logic [43:0] older_gw_addr;
  logic [23:0] older_gr_dst;
  logic [43:0] input_gw_addr;
  logic [23:0] input_gr_dst;
  logic [3:0]  input_stim_read;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      older_gw_addr[11*i +: 11] = disp_valid ? disp_slot[96*i+85 +: 11] : issue_last_gw_addr[11*i +: 11];
      older_gr_dst[6*i +: 6] = disp_valid ? disp_slot[96*i+78 +: 6] : issue_last_gr_dst[6*i +: 6];
      input_gw_addr[11*i +: 11] = issue_input_bundle[96*i+85 +: 11];
      input_gr_dst[6*i +: 6] = issue_input_bundle[96*i+78 +: 6];
      input_stim_read[i] = (issue_input_bundle[96*i+78 +: 6] != 6'd63) && (issue_input_bundle[96*i+67 +: 11] == ADDR_STIM);
    end
  end

  logic [3:0] input_write_hit;
  logic [3:0] input_fill_hit;
  logic [3:0] skid_write_hit_input;
  logic [3:0] skid_fill_hit_input;
  logic [3:0] skid_write_hit_last;
  logic [3:0] skid_fill_hit_last;

  emu_issue_match u_match_input (
    .candidate     (issue_input_bundle),
    .older_gw_addr (older_gw_addr),
    .older_gr_dst  (older_gr_dst),
    .write_hit     (input_write_hit),
    .fill_hit      (input_fill_hit)
  );

  emu_issue_match u_match_skid_input (
    .candidate     (issue_skid_bundle),
    .older_gw_addr (input_gw_addr),
    .older_gr_dst  (input_gr_dst),
    .write_hit     (skid_write_hit_input),
    .fill_hit      (skid_fill_hit_input)
  );

  emu_issue_match u_match_skid_last (
    .candidate     (issue_skid_bundle),
    .older_gw_addr (older_gw_addr),
    .older_gr_dst  (older_gr_dst),
    .write_hit     (skid_write_hit_last),
    .fill_hit      (skid_fill_hit_last)
  );

  always_comb begin
    if (started) begin
      skid_behind_input: assert (!issue_skid_valid || (issue_input_valid && !disp_valid));
      input_match: assert (!issue_input_valid || (issue_last_match == {input_fill_hit, input_write_hit}));
      skid_match_input: assert (!issue_skid_valid || (issue_skid_last_match == {skid_fill_hit_input, skid_write_hit_input}));
      count_copy: assert (!disp_valid || (issue_prior_count == issue_last_count));
      skid_match_last: assert (!issue_skid_valid || (issue_skid_prior_match == {skid_fill_hit_last, skid_write_hit_last}));
    end
  end

  // Requests in flight. At most one request of each kind is on its way to the SRU
  // in each cycle, and reads and writes of 0x7FF never share one.
  logic [4:0] stim_read_due;
  logic [9:0] stim_write_due;

  always_comb begin
    stim_read_due = '0;
    stim_write_due = '0;
    for (int i = 0; i < 4; i++) begin
      for (int d = 0; d < 5; d++) begin
        stim_read_due[d] = stim_read_due[d] || (read_due[i][d] && read_low[i][d] == 3'd7);
      end
      for (int d = 0; d < 10; d++) begin
        stim_write_due[d] = stim_write_due[d] || (write_due[i][d] && write_low[i][d] == 3'd7);
      end
    end
  end

  for (genvar d = 0; d < 5; d++) begin : g_read_due
    always_comb begin
      if (started) begin
        assert ($onehot0({read_due[3][d], read_due[2][d], read_due[1][d], read_due[0][d]}));
        assert (!(stim_read_due[d] && stim_write_due[d]));
      end
    end
  end

  for (genvar d = 0; d < 10; d++) begin : g_write_due
    always_comb begin
      if (started) begin
        assert ($onehot0({write_due[3][d], write_due[2][d], write_due[1][d], write_due[0][d]}));
      end
    end
  end

  // Empty cycles still owed cover every request in flight. A cluster keeps one
  // waiting read and one waiting write, so a dispatch must find the last ones on
  // their way out: a read at its launch edge and a write no later than the edge
  // at which the new write takes the cluster's holding register.
  for (genvar i = 0; i < 4; i++) begin : g_empty
    always_comb begin
      if (started) begin
        assert ((read_due[i] & ~read_busy[i]) == '0);
        assert ((write_due[i] & ~write_busy[i]) == '0);
        if (disp_valid) begin
          assert (read_busy[i][4:1] == '0);
          assert (write_busy[i][9:3] == '0);
        end else begin
          assert ((read_busy[i] >> (32'd2 + issue_empty_count)) == '0);
          assert ((write_busy[i] >> (32'd4 + issue_empty_count)) == '0);
        end
      end
    end
  end

  // Compares of the last bundle against its hold windows. A compare two cycles or
  // more from its launch belongs to the last dispatched bundle.
  for (genvar j = 0; j < 4; j++) begin : g_window
    logic [9:2] stim_late;

    always_comb begin
      for (int d = 2; d < 10; d++) begin
        stim_late[d] = write_due[j][d] && write_low[j][d] == 3'd7;
      end
    end

    always_comb begin
      if (started) begin
        assert ($onehot0(write_due[j][9:2]));
        assert ((issue_last_count[j] != 3'd0 && issue_last_gw_addr[11*j +: 11] == ADDR_STIM) == |stim_late);
        for (int d = 2; d < 10; d++) begin
          assert (!stim_late[d] || issue_last_count[j] == 3'(d - 1));
        end
        if (disp_valid) begin
          assert (!stim_late[2] || (issue_prior_count[j] == 3'd1 && (!issue_input_valid || !(|input_stim_read) || issue_prior_match[j])));
        end
      end
    end
  end

endmodule
