// Miter of the crossbar against a copy with one read data register mutated.
module xbar_read_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [3:0]   gr_req_valid,
  input  logic [43:0]  gr_req_addr,
  input  logic [3:0]   gw_valid,
  input  logic [43:0]  gw_addr,
  input  logic [255:0] gw_data,
  input  logic [255:0] bank_rd_data,
  input  logic [63:0]  sru_rd_data
);

  // CROSSBARS
  logic [1:0][255:0] gr_data;
  logic [1:0][3:0]   bank_rd_en;
  logic [1:0][35:0]  bank_rd_addr;
  logic [1:0][3:0]   bank_wr_en;
  logic [1:0][35:0]  bank_wr_addr;
  logic [1:0][255:0] bank_wr_data;
  logic [1:0]        sru_rd_en;
  logic [1:0][2:0]   sru_rd_addr;
  logic [1:0]        sru_wr_en;
  logic [1:0][2:0]   sru_wr_addr;
  logic [1:0][63:0]  sru_wr_data;

  emu_xbar u_reference (
    .clk          (clk),
    .rst_n        (rst_n),
    .gr_req_valid (gr_req_valid),
    .gr_req_addr  (gr_req_addr),
    .gr_data      (gr_data[0]),
    .gw_valid     (gw_valid),
    .gw_addr      (gw_addr),
    .gw_data      (gw_data),
    .bank_rd_en   (bank_rd_en[0]),
    .bank_rd_addr (bank_rd_addr[0]),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (bank_wr_en[0]),
    .bank_wr_addr (bank_wr_addr[0]),
    .bank_wr_data (bank_wr_data[0]),
    .sru_rd_en    (sru_rd_en[0]),
    .sru_rd_addr  (sru_rd_addr[0]),
    .sru_rd_data  (sru_rd_data),
    .sru_wr_en    (sru_wr_en[0]),
    .sru_wr_addr  (sru_wr_addr[0]),
    .sru_wr_data  (sru_wr_data[0])
  );

  emu_xbar_mutant u_mutant (
    .clk          (clk),
    .rst_n        (rst_n),
    .gr_req_valid (gr_req_valid),
    .gr_req_addr  (gr_req_addr),
    .gr_data      (gr_data[1]),
    .gw_valid     (gw_valid),
    .gw_addr      (gw_addr),
    .gw_data      (gw_data),
    .bank_rd_en   (bank_rd_en[1]),
    .bank_rd_addr (bank_rd_addr[1]),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (bank_wr_en[1]),
    .bank_wr_addr (bank_wr_addr[1]),
    .bank_wr_data (bank_wr_data[1]),
    .sru_rd_en    (sru_rd_en[1]),
    .sru_rd_addr  (sru_rd_addr[1]),
    .sru_rd_data  (sru_rd_data),
    .sru_wr_en    (sru_wr_en[1]),
    .sru_wr_addr  (sru_wr_addr[1]),
    .sru_wr_data  (sru_wr_data[1])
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

  // OUTPUTS
  always_comb begin
    gr_data_equal: assert (gr_data[0] == gr_data[1]);
    bank_read_equal: assert (bank_rd_en[0] == bank_rd_en[1] && bank_rd_addr[0] == bank_rd_addr[1]);
    bank_write_equal: assert (bank_wr_en[0] == bank_wr_en[1] && bank_wr_addr[0] == bank_wr_addr[1]
                              && bank_wr_data[0] == bank_wr_data[1]);
    sru_read_equal: assert (sru_rd_en[0] == sru_rd_en[1] && sru_rd_addr[0] == sru_rd_addr[1]);
    sru_write_equal: assert (sru_wr_en[0] == sru_wr_en[1] && sru_wr_addr[0] == sru_wr_addr[1]
                             && sru_wr_data[0] == sru_wr_data[1]);
  end

endmodule
