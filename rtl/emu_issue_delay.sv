// Launch delays and empty cycles of one bundle.
module emu_issue_delay (
  input  logic [383:0] bundle,
  output logic [7:0]   read_delay,   // 2 bits a cluster
  output logic [11:0]  write_delay,  // 3 bits a cluster
  output logic [2:0]   empty_cycles
);

  // TARGETS
  logic [3:0]       read_valid;
  logic [3:0]       write_valid;
  logic [3:0][10:0] read_addr;
  logic [3:0][10:0] write_addr;
  logic [3:0][2:0]  read_target;    // bank, or 4 for the SRU
  logic [3:0][2:0]  write_target;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_addr[i] = bundle[96*i+67 +: 11];
      write_addr[i] = bundle[96*i+85 +: 11];
      read_valid[i] = bundle[96*i+78 +: 6] != 6'd63;
      write_valid[i] = bundle[96*i+84];
      read_target[i] = (&read_addr[i][10:3]) ? 3'd4 : {1'b0, read_addr[i][10:9]};
      write_target[i] = (&write_addr[i][10:3]) ? 3'd4 : {1'b0, write_addr[i][10:9]};
    end
  end

  // SHARED TARGETS
  logic [3:0][3:0] read_same;   // [i][j], j < i
  logic [3:0][3:0] write_same;

  always_comb begin
    read_same = '0;
    write_same = '0;
    for (int i = 1; i < 4; i++) begin
      for (int j = 0; j < i; j++) begin
        read_same[i][j] = read_valid[i] && read_valid[j] && (read_target[i] == read_target[j]);
        write_same[i][j] = write_valid[i] && write_valid[j] && (write_target[i] == write_target[j]);
      end
    end
  end

  // Depth of the largest group of reads, or writes, on one target, less one. Taken from the
  // pairs directly because a max over the rank counts would add two adder delays.
  logic [1:0] read_depth;
  logic [1:0] write_depth;

  always_comb begin
    if (read_same[1][0] && read_same[2][0] && read_same[3][0]) begin
      read_depth = 2'd3;
    end else if ((read_same[1][0] && read_same[2][0]) || (read_same[1][0] && read_same[3][0]) || (read_same[2][0] && read_same[3][0]) || (read_same[2][1] && read_same[3][1])) begin
      read_depth = 2'd2;
    end else if (|read_same) begin
      read_depth = 2'd1;
    end else begin
      read_depth = 2'd0;
    end

    if (write_same[1][0] && write_same[2][0] && write_same[3][0]) begin
      write_depth = 2'd3;
    end else if ((write_same[1][0] && write_same[2][0]) || (write_same[1][0] && write_same[3][0]) || (write_same[2][0] && write_same[3][0]) || (write_same[2][1] && write_same[3][1])) begin
      write_depth = 2'd2;
    end else if (|write_same) begin
      write_depth = 2'd1;
    end else begin
      write_depth = 2'd0;
    end
  end

  // LAUNCH DELAYS
  logic [1:0] write_base;

  assign write_base = (read_depth == 2'd0) ? 2'd0 : read_depth - 2'd1;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [1:0] read_rank;
      logic [1:0] write_rank;
      read_rank = '0;
      write_rank = '0;
      for (int j = 0; j < i; j++) begin
        read_rank = read_rank + 2'(read_same[i][j]);
        write_rank = write_rank + 2'(write_same[i][j]);
      end
      read_delay[2*i +: 2] = read_rank;
      write_delay[3*i +: 3] = write_valid[i] ? 3'(write_base) + 3'(write_rank) : 3'd0;
    end
  end

  // Without two writes on one target the last write goes at the base, which is below the
  // largest read delay.
  assign empty_cycles = (write_depth != 2'd0) ? 3'(write_base) + 3'(write_depth) : 3'(read_depth);

endmodule
