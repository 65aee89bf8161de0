// Request stations, bank and SRU multiplexers and read data registers between the clusters and the store.
module emu_xbar (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   gr_req_valid,
  input  logic [43:0]  gr_req_addr,
  output logic [255:0] gr_data,
  input  logic [3:0]   gw_valid,
  input  logic [43:0]  gw_addr,
  input  logic [255:0] gw_data,
  output logic [3:0]   bank_rd_en,
  output logic [35:0]  bank_rd_addr,
  input  logic [255:0] bank_rd_data,
  output logic [3:0]   bank_wr_en,
  output logic [35:0]  bank_wr_addr,
  output logic [255:0] bank_wr_data,
  output logic         sru_rd_en,
  output logic [2:0]   sru_rd_addr,
  input  logic [63:0]  sru_rd_data,
  output logic         sru_wr_en,
  output logic [2:0]   sru_wr_addr,
  output logic [63:0]  sru_wr_data
);

  // READ STATIONS
  logic [3:0]       read_valid;
  logic [3:0][10:0] read_addr;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= gr_req_valid;
    end
  end

  // The clusters hold their request addresses and data until the next request, so the
  // stations load every cycle without an enable.
  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      read_addr[i] <= gr_req_addr[11*i +: 11];
    end
  end

  // Target 4 is the SRU window, 0x7F8 to 0x7FF.
  logic [4:0][3:0] read_select;   // [target][station]

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 4; t++) begin
        read_select[t][i] = read_valid[i] && !(&read_addr[i][10:3]) && (read_addr[i][10:9] == 2'(t));
      end
      read_select[4][i] = read_valid[i] && (&read_addr[i][10:3]);
    end
  end

  // READ MULTIPLEXERS
  always_comb begin
    bank_rd_addr = '0;
    sru_rd_addr = '0;
    for (int t = 0; t < 4; t++) begin
      bank_rd_en[t] = |read_select[t];
      for (int i = 0; i < 4; i++) begin
        bank_rd_addr[9*t +: 9] = bank_rd_addr[9*t +: 9] | (read_addr[i][8:0] & {9{read_select[t][i]}});
      end
    end
    sru_rd_en = |read_select[4];
    for (int i = 0; i < 4; i++) begin
      sru_rd_addr = sru_rd_addr | (read_addr[i][2:0] & {3{read_select[4][i]}});
    end
  end

  // READ DATA REGISTERS
  logic [4:0][63:0] read_word;

  emu_xbar_read_reg u_read_bank0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (bank_rd_en[0]),
    .read_data (bank_rd_data[63:0]),
    .data      (read_word[0])
  );

  emu_xbar_read_reg u_read_bank1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (bank_rd_en[1]),
    .read_data (bank_rd_data[127:64]),
    .data      (read_word[1])
  );

  emu_xbar_read_reg u_read_bank2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (bank_rd_en[2]),
    .read_data (bank_rd_data[191:128]),
    .data      (read_word[2])
  );

  emu_xbar_read_reg u_read_bank3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (bank_rd_en[3]),
    .read_data (bank_rd_data[255:192]),
    .data      (read_word[3])
  );

  emu_xbar_read_reg u_read_sru (
    .clk       (clk),
    .rst_n     (rst_n),
    .read_en   (sru_rd_en),
    .read_data (sru_rd_data),
    .data      (read_word[4])
  );

  // RETURN
  // The tag follows each station's target to cycle 6, where it picks the read data
  // register for that cluster. The return is not registered.
  logic [3:0][4:0] return_tag_5;
  logic [3:0][4:0] return_tag_6;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_tag_5 <= '0;
      return_tag_6 <= '0;
    end else begin
      for (int i = 0; i < 4; i++) begin
        for (int t = 0; t < 5; t++) begin
          return_tag_5[i][t] <= read_select[t][i];
        end
      end
      return_tag_6 <= return_tag_5;
    end
  end

  always_comb begin
    gr_data = '0;
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 5; t++) begin
        gr_data[64*i +: 64] = gr_data[64*i +: 64] | (read_word[t] & {64{return_tag_6[i][t]}});
      end
    end
  end

  // WRITE STATIONS
  logic [3:0]       write_valid;
  logic [3:0][10:0] write_addr;
  logic [3:0][63:0] write_data;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_valid <= '0;
    end else begin
      write_valid <= gw_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++) begin
      write_addr[i] <= gw_addr[11*i +: 11];
      write_data[i] <= gw_data[64*i +: 64];
    end
  end

  logic [4:0][3:0] write_select;  // [target][station]

  always_comb begin
    for (int i = 0; i < 4; i++) begin
      for (int t = 0; t < 4; t++) begin
        write_select[t][i] = write_valid[i] && !(&write_addr[i][10:3]) && (write_addr[i][10:9] == 2'(t));
      end
      write_select[4][i] = write_valid[i] && (&write_addr[i][10:3]);
    end
  end

  // WRITE MULTIPLEXERS
  always_comb begin
    bank_wr_addr = '0;
    bank_wr_data = '0;
    sru_wr_addr = '0;
    sru_wr_data = '0;
    for (int t = 0; t < 4; t++) begin
      bank_wr_en[t] = |write_select[t];
      for (int i = 0; i < 4; i++) begin
        bank_wr_addr[9*t +: 9] = bank_wr_addr[9*t +: 9] | (write_addr[i][8:0] & {9{write_select[t][i]}});
        bank_wr_data[64*t +: 64] = bank_wr_data[64*t +: 64] | (write_data[i] & {64{write_select[t][i]}});
      end
    end
    sru_wr_en = |write_select[4];
    for (int i = 0; i < 4; i++) begin
      sru_wr_addr = sru_wr_addr | (write_addr[i][2:0] & {3{write_select[4][i]}});
      sru_wr_data = sru_wr_data | (write_data[i] & {64{write_select[4][i]}});
    end
  end

  // ASSERTIONS
  // The issue unit spaces requests so that one station at most selects a target.
  for (genvar t = 0; t < 5; t++) begin : g_target_assert
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(read_select[t]));
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(write_select[t]));
  end

endmodule
