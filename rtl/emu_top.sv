// Urbana-EMU core: issue unit, crossbar, store, SRU, registers and four clusters.
module emu_top (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         seq_op_valid,
  input  logic [383:0] seq_op_bundle,
  output logic         seq_op_ready,
  output logic         seq_busy,
  output logic         seq_fail,

  input  logic         dma_stim_valid,
  input  logic [63:0]  dma_stim_data,
  output logic         dma_stim_ready,
  output logic         dma_resp_valid,
  output logic [63:0]  dma_resp_data,
  input  logic         dma_resp_ready,

  input  logic         pclk,
  input  logic         presetn,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [11:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,

  input  logic         scan_en,
  input  logic         scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,        // chain 16 is stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // RESETS

  logic core_rst_n;
  logic apb_rst_n;

  emu_reset_sync u_core_rst (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .scan_mode (scan_mode),
    .rst_n_out (core_rst_n)
  );

  emu_reset_sync u_apb_rst (
    .clk       (pclk),
    .rst_n_in  (presetn),
    .scan_mode (scan_mode),
    .rst_n_out (apb_rst_n)
  );

  // ISSUE

  logic         disp_valid;
  logic [383:0] disp_slot;
  logic [19:0]  disp_delay;
  logic [2:0]   stim_assign_in;
  logic [2:0]   stim_assign_exp;
  logic [2:0]   resp_reserve;
  logic [4:0]   stim_avail;
  logic [3:0]   resp_space;
  logic         stat_dispatch;
  logic         stat_hold;
  logic         stat_stim_wait;

  emu_issue u_issue (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .seq_op_valid    (seq_op_valid),
    .seq_op_bundle   (seq_op_bundle),
    .seq_op_ready    (seq_op_ready),
    .seq_busy        (seq_busy),
    .disp_valid      (disp_valid),
    .disp_slot       (disp_slot),
    .disp_delay      (disp_delay),
    .stim_assign_in  (stim_assign_in),
    .stim_assign_exp (stim_assign_exp),
    .resp_reserve    (resp_reserve),
    .stim_avail      (stim_avail),
    .resp_space      (resp_space),
    .stat_dispatch   (stat_dispatch),
    .stat_hold       (stat_hold),
    .stat_stim_wait  (stat_stim_wait)
  );

  // CROSSBAR

  logic [3:0]   gr_req_valid;
  logic [43:0]  gr_req_addr;
  logic [255:0] gr_data;
  logic [3:0]   gw_valid;
  logic [43:0]  gw_addr;
  logic [255:0] gw_data;
  logic [3:0]   bank_rd_en;
  logic [35:0]  bank_rd_addr;
  logic [255:0] bank_rd_data;
  logic [3:0]   bank_wr_en;
  logic [35:0]  bank_wr_addr;
  logic [255:0] bank_wr_data;
  logic         sru_rd_en;
  logic [2:0]   sru_rd_addr;
  logic [63:0]  sru_rd_data;
  logic         sru_wr_en;
  logic [2:0]   sru_wr_addr;
  logic [63:0]  sru_wr_data;

  emu_xbar u_xbar (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .gr_req_valid (gr_req_valid),
    .gr_req_addr  (gr_req_addr),
    .gr_data      (gr_data),
    .gw_valid     (gw_valid),
    .gw_addr      (gw_addr),
    .gw_data      (gw_data),
    .bank_rd_en   (bank_rd_en),
    .bank_rd_addr (bank_rd_addr),
    .bank_rd_data (bank_rd_data),
    .bank_wr_en   (bank_wr_en),
    .bank_wr_addr (bank_wr_addr),
    .bank_wr_data (bank_wr_data),
    .sru_rd_en    (sru_rd_en),
    .sru_rd_addr  (sru_rd_addr),
    .sru_rd_data  (sru_rd_data),
    .sru_wr_en    (sru_wr_en),
    .sru_wr_addr  (sru_wr_addr),
    .sru_wr_data  (sru_wr_data)
  );

  // STORE

  emu_bank u_bank0 (
    .clk     (clk),
    .rd_en   (bank_rd_en[0]),
    .rd_addr (bank_rd_addr[8:0]),
    .rd_data (bank_rd_data[63:0]),
    .wr_en   (bank_wr_en[0]),
    .wr_addr (bank_wr_addr[8:0]),
    .wr_data (bank_wr_data[63:0])
  );

  emu_bank u_bank1 (
    .clk     (clk),
    .rd_en   (bank_rd_en[1]),
    .rd_addr (bank_rd_addr[17:9]),
    .rd_data (bank_rd_data[127:64]),
    .wr_en   (bank_wr_en[1]),
    .wr_addr (bank_wr_addr[17:9]),
    .wr_data (bank_wr_data[127:64])
  );

  emu_bank u_bank2 (
    .clk     (clk),
    .rd_en   (bank_rd_en[2]),
    .rd_addr (bank_rd_addr[26:18]),
    .rd_data (bank_rd_data[191:128]),
    .wr_en   (bank_wr_en[2]),
    .wr_addr (bank_wr_addr[26:18]),
    .wr_data (bank_wr_data[191:128])
  );

  emu_bank u_bank3 (
    .clk     (clk),
    .rd_en   (bank_rd_en[3]),
    .rd_addr (bank_rd_addr[35:27]),
    .rd_data (bank_rd_data[255:192]),
    .wr_en   (bank_wr_en[3]),
    .wr_addr (bank_wr_addr[35:27]),
    .wr_data (bank_wr_data[255:192])
  );

  // SRU

  logic [63:0] fail;
  logic [63:0] lane_en;
  logic        resp_pending;

  emu_sru u_sru (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .dma_stim_valid  (dma_stim_valid),
    .dma_stim_data   (dma_stim_data),
    .dma_stim_ready  (dma_stim_ready),
    .dma_resp_valid  (dma_resp_valid),
    .dma_resp_data   (dma_resp_data),
    .dma_resp_ready  (dma_resp_ready),
    .stim_assign_in  (stim_assign_in),
    .stim_assign_exp (stim_assign_exp),
    .resp_reserve    (resp_reserve),
    .stim_avail      (stim_avail),
    .resp_space      (resp_space),
    .rd_en           (sru_rd_en),
    .rd_addr         (sru_rd_addr),
    .rd_data         (sru_rd_data),
    .wr_en           (sru_wr_en),
    .wr_addr         (sru_wr_addr),
    .wr_data         (sru_wr_data),
    .fail            (fail),
    .lane_en         (lane_en),
    .resp_pending    (resp_pending),
    .seq_fail        (seq_fail)
  );

  // REGISTERS

  emu_csr u_csr (
    .pclk           (pclk),
    .presetn        (apb_rst_n),
    .apb_psel       (apb_psel),
    .apb_penable    (apb_penable),
    .apb_pwrite     (apb_pwrite),
    .apb_paddr      (apb_paddr),
    .apb_pwdata     (apb_pwdata),
    .apb_prdata     (apb_prdata),
    .apb_pready     (apb_pready),
    .apb_pslverr    (apb_pslverr),
    .clk            (clk),
    .rst_n          (core_rst_n),
    .stat_dispatch  (stat_dispatch),
    .stat_hold      (stat_hold),
    .stat_stim_wait (stat_stim_wait),
    .busy           (seq_busy),
    .fail           (fail),
    .lane_en        (lane_en),
    .resp_pending   (resp_pending)
  );

  // CLUSTERS

  emu_cluster u_cluster0 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_valid     (disp_valid),
    .op_slot      (disp_slot[95:0]),
    .op_delay     (disp_delay[4:0]),
    .gr_req_valid (gr_req_valid[0]),
    .gr_req_addr  (gr_req_addr[10:0]),
    .gr_data      (gr_data[63:0]),
    .gw_valid     (gw_valid[0]),
    .gw_addr      (gw_addr[10:0]),
    .gw_data      (gw_data[63:0]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[3:0]),
    .scan_out     (scan_out[3:0])
  );

  emu_cluster u_cluster1 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_valid     (disp_valid),
    .op_slot      (disp_slot[191:96]),
    .op_delay     (disp_delay[9:5]),
    .gr_req_valid (gr_req_valid[1]),
    .gr_req_addr  (gr_req_addr[21:11]),
    .gr_data      (gr_data[127:64]),
    .gw_valid     (gw_valid[1]),
    .gw_addr      (gw_addr[21:11]),
    .gw_data      (gw_data[127:64]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[7:4]),
    .scan_out     (scan_out[7:4])
  );

  emu_cluster u_cluster2 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_valid     (disp_valid),
    .op_slot      (disp_slot[287:192]),
    .op_delay     (disp_delay[14:10]),
    .gr_req_valid (gr_req_valid[2]),
    .gr_req_addr  (gr_req_addr[32:22]),
    .gr_data      (gr_data[191:128]),
    .gw_valid     (gw_valid[2]),
    .gw_addr      (gw_addr[32:22]),
    .gw_data      (gw_data[191:128]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[11:8]),
    .scan_out     (scan_out[11:8])
  );

  emu_cluster u_cluster3 (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .op_valid     (disp_valid),
    .op_slot      (disp_slot[383:288]),
    .op_delay     (disp_delay[19:15]),
    .gr_req_valid (gr_req_valid[3]),
    .gr_req_addr  (gr_req_addr[43:33]),
    .gr_data      (gr_data[255:192]),
    .gw_valid     (gw_valid[3]),
    .gw_addr      (gw_addr[43:33]),
    .gw_data      (gw_data[255:192]),
    .scan_en      (scan_en),
    .scan_mode    (scan_mode),
    .scan_in      (scan_in[15:12]),
    .scan_out     (scan_out[15:12])
  );

  // SCAN

  // Chain 16 is the pclk segment, which the flow stitches in
  assign scan_out[16] = 1'b0;

  // BUNDLE LATENCY

  // disable iff samples the reset, which the linter takes for a
  // synchronous use of an asynchronous reset.
  /* verilator lint_off SYNCASYNCNET */

  // A bundle taken while the core is idle, and not held in its cycle 1,
  // is on op_valid and op_slot of every cluster two edges later. The
  // implication is written out as a plain expression, the only form that
  // every tool of the flow reads.
  bundle_latency: assert property (
    @(posedge clk) disable iff (!core_rst_n)
    !($past(seq_op_valid && seq_op_ready && !seq_busy, 2) && !stat_hold)
    || disp_valid && disp_slot == $past(seq_op_bundle, 2)
  );

endmodule
