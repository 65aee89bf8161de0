// Store-order and fill-order hazards of a candidate bundle against one dispatched bundle.
module emu_issue_match (
  input  logic [383:0] candidate,    // bundle that may dispatch next
  input  logic [43:0]  older_gw_addr,
  input  logic [23:0]  older_gr_dst,
  output logic [3:0]   write_hit,    // a read of the candidate meets older write j
  output logic [3:0]   fill_hit      // slot i of the candidate uses older fill i
);

  localparam logic [10:0] ADDR_STIM = 11'h7FF;

  // CANDIDATE READS
  logic [3:0]       read_valid;
  logic [3:0]       read_window;    // 0x7F8 to 0x7FE, waits for any write of the window
  logic [3:0][10:0] read_addr;

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      read_addr[i] = candidate[96*i+67 +: 11];
      read_valid[i] = candidate[96*i+78 +: 6] != 6'd63;
      read_window[i] = (&read_addr[i][10:3]) && (read_addr[i] != ADDR_STIM);
    end
  end

  // STORE ORDER
  always_comb begin
    for (int j = 0; j < 4; j++) begin
      write_hit[j] = 1'b0;
      for (int i = 0; i < 4; i++) begin
        if (read_valid[i] && ((read_addr[i] == older_gw_addr[11*j +: 11]) || (read_window[i] && (&older_gw_addr[11*j+3 +: 8])))) begin
          write_hit[j] = 1'b1;
        end
      end
    end
  end

  // FILL ORDER
  always_comb begin
    for (int i = 0; i < 4; i++) begin
      logic [5:0] fill;
      logic [5:0] op0_dst;
      logic [5:0] op1_dst;
      logic       op0_active;
      logic       op1_active;
      logic       op0_uses;
      logic       op1_uses;
      fill = older_gr_dst[6*i +: 6];
      op0_dst = candidate[96*i+26 +: 6];
      op1_dst = candidate[96*i+59 +: 6];
      op0_active = op0_dst != 6'd63;
      op1_active = (op1_dst != 6'd63) || candidate[96*i+84];
      op0_uses = (candidate[96*i+8 +: 6] == fill) || (candidate[96*i+14 +: 6] == fill) || (candidate[96*i+20 +: 6] == fill);
      op1_uses = (candidate[96*i+41 +: 6] == fill) || (candidate[96*i+47 +: 6] == fill) || (candidate[96*i+53 +: 6] == fill);
      if (fill < 6'd60) begin
        fill_hit[i] = (op0_active && op0_uses) || (op1_active && op1_uses) || (op0_dst == fill) || (op1_dst == fill);
      end else if (fill == 6'd60) begin
        fill_hit[i] = candidate[96*i+66] && (op0_active || op1_active);
      end else if (fill != 6'd63) begin
        fill_hit[i] = (op0_active && candidate[96*i+32]) || (op1_active && candidate[96*i+65]);
      end else begin
        fill_hit[i] = 1'b0;
      end
    end
  end

endmodule
