// Evaluation cluster with no reset value for op_valid_q, a fault for the four-state cluster bench.
module emu_cluster #(
  parameter int LOCAL_DEPTH = 37
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [95:0] op_slot,
  input  logic [4:0]  op_delay,
  output logic        gr_req_valid,
  output logic [10:0] gr_req_addr,
  input  logic [63:0] gr_data,
  output logic        gw_valid,
  output logic [10:0] gw_addr,
  output logic [63:0] gw_data,
  input  logic        scan_en,
  // The chains are stitched in layout, so these have no logic here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_mode,
  input  logic [3:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [3:0]  scan_out
);

  localparam logic [5:0] DEPTH = 6'(LOCAL_DEPTH);
  localparam int ROW_BITS = $clog2(LOCAL_DEPTH);
  localparam logic [5:0] MASK_ENTRY = 6'd60;
  localparam logic [5:0] FORCE_LOW_ENTRY = 6'd61;
  localparam logic [5:0] FORCE_HIGH_ENTRY = 6'd62;
  localparam logic [5:0] NO_ENTRY = 6'd63;

  logic             op_valid_q;
  logic [5:0][5:0]  entry_q;          // a, b, c of op0, then of op1
  logic [1:0][7:0]  tt_q;
  logic [1:0][5:0]  dst_q;
  logic [1:0]       force_q;
  logic             masked_q;
  logic             store_q;
  logic [10:0]      store_addr_q;
  logic [2:0]       store_delay_q;
  logic [1:0]       op_write;

  logic [1:0]       ex_write;
  logic [1:0][7:0]  ex_tt;
  logic [1:0][5:0]  ex_dst;
  logic [1:0]       ex_force;
  logic             ex_masked;
  logic             ex_store;
  logic [10:0]      ex_store_addr;
  logic [2:0]       ex_store_delay;

  logic             read_present;
  logic [1:0]       read_delay;
  logic [1:0]       read_wait;
  logic [5:0]       read_dst_q;
  logic [2:0]       ret_valid;
  logic [2:0][5:0]  ret_dst;
  logic             ret_fill;
  logic             ret_mask;
  logic             ret_force_low;
  logic             ret_force_high;

  logic             fill_valid;
  logic [5:0]       fill_entry;
  logic [63:0]      fill_word;
  logic [63:0]      lane_mask;        // M
  logic [63:0]      force_low;        // F0
  logic [63:0]      force_high;       // F1

  logic [5:0][ROW_BITS-1:0] file_row;
  logic [383:0]             file_word;
  logic [5:0][63:0]         operand_d;
  logic [5:0][63:0]         operand_q;
  logic [1:0][63:0]         result;

  logic [2:0]       store_wait;

  // OP REGISTER (cycle 3)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
    end else begin
      op_valid_q <= op_valid;
    end
  end

  always_ff @(posedge clk) begin
    tt_q[0] <= op_slot[7:0];
    entry_q[0] <= op_slot[13:8];
    entry_q[1] <= op_slot[19:14];
    entry_q[2] <= op_slot[25:20];
    dst_q[0] <= op_slot[31:26];
    force_q[0] <= op_slot[32];
    tt_q[1] <= op_slot[40:33];
    entry_q[3] <= op_slot[46:41];
    entry_q[4] <= op_slot[52:47];
    entry_q[5] <= op_slot[58:53];
    dst_q[1] <= op_slot[64:59];
    force_q[1] <= op_slot[65];
    masked_q <= op_slot[66];
    store_q <= op_slot[84];
    store_addr_q <= op_slot[95:85];
    store_delay_q <= op_delay[4:2];
  end

  assign op_write[0] = op_valid_q && dst_q[0] < DEPTH;
  assign op_write[1] = op_valid_q && dst_q[1] < DEPTH;

  // EVALUATE STAGE FIELDS (cycle 4)
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ex_write <= '0;
      ex_store <= 1'b0;
    end else begin
      ex_write <= op_write;
      ex_store <= op_valid_q && store_q;
    end
  end

  always_ff @(posedge clk) begin
    ex_tt <= tt_q;
    ex_dst <= dst_q;
    ex_force <= force_q;
    ex_masked <= masked_q;
    ex_store_addr <= store_addr_q;
    ex_store_delay <= store_delay_q;
  end

  // GLOBAL READ LAUNCH
  // The address and destination are taken straight from the slot, in the
  // same edge as the op register, so that a read without delay leaves in
  // cycle 3. The issue unit never sends a read while one is still waiting.
  assign read_present = op_valid && op_slot[83:78] != NO_ENTRY;
  assign read_delay = op_delay[1:0];

  always_ff @(posedge clk) begin
    if (read_present) begin
      gr_req_addr <= op_slot[77:67];
      read_dst_q <= op_slot[83:78];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gr_req_valid <= 1'b0;
      read_wait <= '0;
    end else begin
      gr_req_valid <= (read_present && read_delay == 2'd0) || read_wait == 2'd1;
      if (read_present) begin
        read_wait <= read_delay;
      end else if (read_wait != 2'd0) begin
        read_wait <= read_wait - 2'd1;
      end
    end
  end

  // RETURN TAGS
  // Stage 2 is in the cycle in which gr_data carries the word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ret_valid <= '0;
    end else begin
      ret_valid <= {ret_valid[1:0], gr_req_valid};
    end
  end

  always_ff @(posedge clk) begin
    ret_dst <= {ret_dst[1:0], read_dst_q};
  end

  assign ret_fill = ret_valid[2] && ret_dst[2] < DEPTH;
  assign ret_mask = ret_valid[2] && ret_dst[2] == MASK_ENTRY;
  assign ret_force_low = ret_valid[2] && ret_dst[2] == FORCE_LOW_ENTRY;
  assign ret_force_high = ret_valid[2] && ret_dst[2] == FORCE_HIGH_ENTRY;

  // FILL REGISTER
  // The word loads every cycle and is used only while fill_valid is set.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill_valid <= 1'b0;
    end else begin
      fill_valid <= ret_fill;
    end
  end

  always_ff @(posedge clk) begin
    fill_entry <= ret_dst[2];
    fill_word <= gr_data;
  end

  // LANE MASK AND FORCE REGISTERS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lane_mask <= '1;
      force_low <= '0;
      force_high <= '0;
    end else begin
      if (ret_mask) begin
        lane_mask <= gr_data;
      end
      if (ret_force_low) begin
        force_low <= gr_data;
      end
      if (ret_force_high) begin
        force_high <= gr_data;
      end
    end
  end

  // LOCAL FILE
  // Entries at LOCAL_DEPTH and above alias onto rows here, and the bypass
  // below masks them.
  for (genvar port = 0; port < 6; port++) begin : g_file_row
    assign file_row[port] = entry_q[port][ROW_BITS-1:0];
  end

  emu_netfile #(
    .DEPTH (LOCAL_DEPTH)
  ) u_netfile (
    .clk        (clk),
    .scan_en    (scan_en),
    .rd_row     (file_row),
    .rd_data    (file_word),
    .op0_en     (ex_write[0]),
    .op0_row    (ex_dst[0][ROW_BITS-1:0]),
    .op0_data   (result[0]),
    .op1_en     (ex_write[1]),
    .op1_row    (ex_dst[1][ROW_BITS-1:0]),
    .op1_data   (result[1]),
    .fill_en    (fill_valid),
    .fill_row   (fill_entry[ROW_BITS-1:0]),
    .fill_data  (fill_word)
  );

  // OPERAND BYPASS (cycle 3)
  // The selects come from registered entries and tags only, so the late
  // words (results, gr_data, file read) meet a single AND-OR level.
  for (genvar port = 0; port < 6; port++) begin : g_operand
    logic hit_op1;
    logic hit_op0;
    logic hit_return;
    logic hit_fill;
    logic in_file;
    logic take_op1;
    logic take_op0;
    logic take_return;
    logic take_fill;
    logic take_file;

    assign hit_op1 = ex_write[1] && ex_dst[1] == entry_q[port];
    assign hit_op0 = ex_write[0] && ex_dst[0] == entry_q[port];
    assign hit_return = ret_fill && ret_dst[2] == entry_q[port];
    assign hit_fill = fill_valid && fill_entry == entry_q[port];
    assign in_file = entry_q[port] < DEPTH;

    assign take_op1 = hit_op1;
    assign take_op0 = hit_op0 && !hit_op1;
    assign take_return = hit_return && !hit_op0 && !hit_op1;
    assign take_fill = hit_fill && !hit_return && !hit_op0 && !hit_op1;
    assign take_file = in_file && !hit_fill && !hit_return && !hit_op0 && !hit_op1;

    assign operand_d[port] = ({64{take_op1}} & result[1])
                           | ({64{take_op0}} & result[0])
                           | ({64{take_return}} & gr_data)
                           | ({64{take_fill}} & fill_word)
                           | ({64{take_file}} & file_word[64*port +: 64]);
  end

  // OPERAND REGISTERS (cycle 4)
  always_ff @(posedge clk) begin
    operand_q <= operand_d;
  end

  // EVALUATORS
  emu_eval u_eval0 (
    .tt         (ex_tt[0]),
    .force_on   (ex_force[0]),
    .masked     (ex_masked),
    .a          (operand_q[0]),
    .b          (operand_q[1]),
    .c          (operand_q[2]),
    .lane_mask  (lane_mask),
    .force_low  (force_low),
    .force_high (force_high),
    .result     (result[0])
  );

  emu_eval u_eval1 (
    .tt         (ex_tt[1]),
    .force_on   (ex_force[1]),
    .masked     (ex_masked),
    .a          (operand_q[3]),
    .b          (operand_q[4]),
    .c          (operand_q[5]),
    .lane_mask  (lane_mask),
    .force_low  (force_low),
    .force_high (force_high),
    .result     (result[1])
  );

  // GLOBAL WRITE LAUNCH
  // Address and data wait in one holding register, because the issue unit
  // sends no later write of this cluster until a late one has left.
  always_ff @(posedge clk) begin
    if (ex_store) begin
      gw_addr <= ex_store_addr;
      gw_data <= result[1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gw_valid <= 1'b0;
      store_wait <= '0;
    end else begin
      gw_valid <= (ex_store && ex_store_delay == 3'd0) || store_wait == 3'd1;
      if (ex_store) begin
        store_wait <= ex_store_delay;
      end else if (store_wait != 3'd0) begin
        store_wait <= store_wait - 3'd1;
      end
    end
  end

  // SCAN
  assign scan_out = '0;

  // LATENCY CHECKS
  // A check that looks back over several edges applies only when rst_n was
  // high at all of them, because a core reset in the window cancels the
  // request. In scan mode the reset is the raw pin, whose pulse can fall
  // between two edges where no sample sees it, so the checks are off. The
  // linter takes these samples of rst_n for a synchronous use of the
  // asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */

  // A read with delay k leaves in cycle 3+k and in no other cycle. Its word
  // is taken four edges after the launch edge, into the fill register, M,
  // F0, F1 or an operand register, or it is dropped.
  for (genvar k = 0; k < 4; k++) begin : g_read_check
    read_launch: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
      $past(read_present && read_delay == 2'(k), k + 1)
      && $past(rst_n, 1) && (k < 1 || $past(rst_n, 2))
      && (k < 2 || $past(rst_n, 3)) && (k < 3 || $past(rst_n, 4))
      |-> gr_req_valid);
  end

  read_launch_source: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    gr_req_valid |-> $past(read_present && read_delay == 2'd0, 1)
                  || $past(read_present && read_delay == 2'd1, 2)
                  || $past(read_present && read_delay == 2'd2, 3)
                  || $past(read_present && read_delay == 2'd3, 4));

  read_one_waiting: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    read_present |-> read_wait == 2'd0);

  read_return: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    $past(gr_req_valid, 3) && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3) |-> ret_valid[2]);

  read_return_source: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    ret_valid[2] |-> $past(gr_req_valid, 3));

  read_fill: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    $past(ret_fill) |-> fill_valid && fill_word == $past(gr_data));

  read_mask: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    $past(ret_mask) |-> lane_mask == $past(gr_data));

  // A write with delay k leaves in cycle 5+k and in no other cycle, with
  // op1's result of cycle 4.
  for (genvar k = 0; k < 6; k++) begin : g_write_check
    write_launch: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
      $past(op_valid && op_slot[84] && op_delay[4:2] == 3'(k), k + 3)
      && $past(rst_n, 1) && $past(rst_n, 2) && $past(rst_n, 3)
      && (k < 1 || $past(rst_n, 4)) && (k < 2 || $past(rst_n, 5))
      && (k < 3 || $past(rst_n, 6)) && (k < 4 || $past(rst_n, 7))
      && (k < 5 || $past(rst_n, 8))
      |-> gw_valid);
  end

  write_launch_source: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    gw_valid |-> $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd0, 3)
              || $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd1, 4)
              || $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd2, 5)
              || $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd3, 6)
              || $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd4, 7)
              || $past(op_valid && op_slot[84] && op_delay[4:2] == 3'd5, 8));

  write_delay_range: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    (op_valid && op_slot[84]) |-> op_delay[4:2] <= 3'd5);

  write_one_waiting: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    ex_store |-> store_wait == 3'd0);

  write_data: assert property (@(posedge clk) disable iff (!rst_n || scan_mode)
    $past(ex_store) |-> gw_data == $past(result[1]));

  /* verilator lint_on SYNCASYNCNET */

endmodule
