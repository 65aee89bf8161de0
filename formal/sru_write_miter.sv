// Miter of the crossbar and SRU against a pair whose crossbar has a mutated SRU write enable.
module sru_write_miter (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   gr_req_valid,
  input  logic [43:0]  gr_req_addr,
  input  logic [3:0]   gw_valid,
  input  logic [43:0]  gw_addr,
  input  logic [255:0] gw_data,
  input  logic [255:0] bank_rd_data,
  input  logic         dma_stim_valid,
  input  logic [63:0]  dma_stim_data,
  input  logic         dma_resp_ready,
  input  logic [2:0]   stim_assign_in,
  input  logic [2:0]   stim_assign_exp,
  input  logic [2:0]   resp_reserve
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
  logic [1:0][63:0]  sru_rd_data;
  logic [1:0]        sru_wr_en;
  logic [1:0][2:0]   sru_wr_addr;
  logic [1:0][63:0]  sru_wr_data;

  emu_xbar u_xbar_reference (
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
    .sru_rd_data  (sru_rd_data[0]),
    .sru_wr_en    (sru_wr_en[0]),
    .sru_wr_addr  (sru_wr_addr[0]),
    .sru_wr_data  (sru_wr_data[0])
  );

  emu_xbar_mutant u_xbar_mutant (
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
    .sru_rd_data  (sru_rd_data[1]),
    .sru_wr_en    (sru_wr_en[1]),
    .sru_wr_addr  (sru_wr_addr[1]),
    .sru_wr_data  (sru_wr_data[1])
  );

  // SRUS
  // Each crossbar drives an SRU of its own, as in the top.
  logic [1:0]       dma_stim_ready;
  logic [1:0]       dma_resp_valid;
  logic [1:0][63:0] dma_resp_data;
  logic [1:0][4:0]  stim_avail;
  logic [1:0][3:0]  resp_space;
  logic [1:0][63:0] fail;
  logic [1:0][63:0] lane_en;
  logic [1:0]       resp_pending;
  logic [1:0]       seq_fail;

  for (genvar copy = 0; copy < 2; copy++) begin : g_sru
    emu_sru u_sru (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .dma_stim_valid  (dma_stim_valid),
      .dma_stim_data   (dma_stim_data),
      .dma_stim_ready  (dma_stim_ready[copy]),
      .dma_resp_valid  (dma_resp_valid[copy]),
      .dma_resp_data   (dma_resp_data[copy]),
      .dma_resp_ready  (dma_resp_ready),
      .stim_assign_in  (stim_assign_in),
      .stim_assign_exp (stim_assign_exp),
      .resp_reserve    (resp_reserve),
      .stim_avail      (stim_avail[copy]),
      .resp_space      (resp_space[copy]),
      .rd_en           (sru_rd_en[copy]),
      .rd_addr         (sru_rd_addr[copy]),
      .rd_data         (sru_rd_data[copy]),
      .wr_en           (sru_wr_en[copy]),
      .wr_addr         (sru_wr_addr[copy]),
      .wr_data         (sru_wr_data[copy]),
      .fail            (fail[copy]),
      .lane_en         (lane_en[copy]),
      .resp_pending    (resp_pending[copy]),
      .seq_fail        (seq_fail[copy])
    );
  end

  // OUTPUTS
  always_comb begin
    gr_data_equal: assert (gr_data[0] == gr_data[1]);
    bank_read_equal: assert (bank_rd_en[0] == bank_rd_en[1] && bank_rd_addr[0] == bank_rd_addr[1]);
    bank_write_equal: assert (bank_wr_en[0] == bank_wr_en[1] && bank_wr_addr[0] == bank_wr_addr[1]
                              && bank_wr_data[0] == bank_wr_data[1]);
    stim_equal: assert (dma_stim_ready[0] == dma_stim_ready[1] && stim_avail[0] == stim_avail[1]);
    resp_equal: assert (dma_resp_valid[0] == dma_resp_valid[1] && dma_resp_data[0] == dma_resp_data[1]
                        && resp_space[0] == resp_space[1] && resp_pending[0] == resp_pending[1]);
    window_equal: assert (fail[0] == fail[1] && lane_en[0] == lane_en[1] && seq_fail[0] == seq_fail[1]);
  end

endmodule
