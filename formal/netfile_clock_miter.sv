// Miter of the cluster against a copy with the clock of one file row's gate inverted.
module netfile_clock_miter #(
  parameter int LANE = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        op_valid,
  input  logic [95:0] op_slot,
  input  logic [4:0]  op_delay,
  input  logic [63:0] gr_data
);

  localparam int DEPTH = 37;

  // CLUSTERS
  // Scan is off, as in functional mode. The ports from op_valid_q down are
  // registers of the reference, made ports by the expose command of the proof
  // script.
  logic [1:0]       gr_req_valid;
  logic [1:0][10:0] gr_req_addr;
  logic [1:0]       gw_valid;
  logic [1:0][10:0] gw_addr;
  logic [1:0][63:0] gw_data;
  logic [1:0][3:0]  scan_out;

  logic            op_valid_q;
  logic [5:0][5:0] entry_q;
  logic [1:0]      ex_write;
  logic [1:0][5:0] ex_dst;
  logic [2:0]      ret_valid;
  logic [2:0][5:0] ret_dst;
  logic            fill_valid;
  logic [5:0]      fill_entry;

  emu_cluster u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_slot      (op_slot),
    .op_delay     (op_delay),
    .gr_req_valid (gr_req_valid[0]),
    .gr_req_addr  (gr_req_addr[0]),
    .gr_data      (gr_data),
    .gw_valid     (gw_valid[0]),
    .gw_addr      (gw_addr[0]),
    .gw_data      (gw_data[0]),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out[0]),
    .op_valid_q   (op_valid_q),
    .entry_q      (entry_q),
    .ex_write     (ex_write),
    .ex_dst       (ex_dst),
    .ret_valid    (ret_valid),
    .ret_dst      (ret_dst),
    .fill_valid   (fill_valid),
    .fill_entry   (fill_entry)
  );

  emu_cluster_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .op_valid     (op_valid),
    .op_slot      (op_slot),
    .op_delay     (op_delay),
    .gr_req_valid (gr_req_valid[1]),
    .gr_req_addr  (gr_req_addr[1]),
    .gr_data      (gr_data),
    .gw_valid     (gw_valid[1]),
    .gw_addr      (gw_addr[1]),
    .gw_data      (gw_data[1]),
    .scan_en      (1'b0),
    .scan_mode    (1'b0),
    .scan_in      (4'd0),
    .scan_out     (scan_out[1])
  );

  // RESET
  initial assume (!rst_n);

  // WRITTEN ENTRIES
  // An entry counts as written from the edge at which the reference writes
  // its row, and a core reset clears every entry.
  logic [DEPTH-1:0] row_write;
  logic [DEPTH-1:0] written;

  always_comb begin
    for (int row = 0; row < DEPTH; row++) begin
      row_write[row] = (ex_write[0] && ex_dst[0] == 6'(row)) || (ex_write[1] && ex_dst[1] == 6'(row))
                       || (fill_valid && fill_entry == 6'(row));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      written <= '0;
    end else begin
      written <= written | row_write;
    end
  end

  // OPERANDS
  // A program writes an entry after a core reset before it reads it. An
  // operand of the op register that names an entry must find the entry
  // written, or a write of it on its way to the file, which the bypass
  // serves.
  logic [5:0] defined;

  always_comb begin
    for (int port = 0; port < 6; port++) begin
      defined[port] = entry_q[port] >= 6'(DEPTH) || written[entry_q[port]]
                      || (ex_write[0] && ex_dst[0] == entry_q[port])
                      || (ex_write[1] && ex_dst[1] == entry_q[port])
                      || (ret_valid[2] && ret_dst[2] < 6'(DEPTH) && ret_dst[2] == entry_q[port])
                      || (fill_valid && fill_entry == entry_q[port]);
    end
  end

  always_comb begin
    if (op_valid_q) begin
      assume (&defined);
    end
  end

  // OUTPUTS
  always_comb begin
    read_equal: assert (gr_req_valid[0] == gr_req_valid[1] && gr_req_addr[0] == gr_req_addr[1]);
    write_equal: assert (gw_valid[0] == gw_valid[1] && gw_addr[0] == gw_addr[1]);
    scan_equal: assert (scan_out[0] == scan_out[1]);
  end

  // One lane of the write data is compared in each run. No lane reaches the
  // control or another lane, so the other lanes leave the model.
  always_comb begin
    write_data_equal: assert (gw_data[0][LANE] == gw_data[1][LANE]);
  end

endmodule
