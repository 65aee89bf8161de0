// Miter of the SRU against a copy with one order queue mutant, with no pop by two.
module sru_queue_miter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        dma_stim_valid,
  input  logic [63:0] dma_stim_data,
  input  logic        dma_resp_ready,
  input  logic [2:0]  stim_assign_in,
  input  logic [2:0]  stim_assign_exp,
  input  logic [2:0]  resp_reserve,
  input  logic        rd_en,
  input  logic [2:0]  rd_addr,
  input  logic        wr_en,
  input  logic [2:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // SRUS
  logic [1:0]       dma_stim_ready;
  logic [1:0]       dma_resp_valid;
  logic [1:0][63:0] dma_resp_data;
  logic [1:0][4:0]  stim_avail;
  logic [1:0][3:0]  resp_space;
  logic [1:0][63:0] rd_data;
  logic [1:0][63:0] fail;
  logic [1:0][63:0] lane_en;
  logic [1:0]       resp_pending;
  logic [1:0]       seq_fail;

  emu_sru u_reference (
    .*,
    .dma_stim_ready (dma_stim_ready[0]),
    .dma_resp_valid (dma_resp_valid[0]),
    .dma_resp_data  (dma_resp_data[0]),
    .stim_avail     (stim_avail[0]),
    .resp_space     (resp_space[0]),
    .rd_data        (rd_data[0]),
    .fail           (fail[0]),
    .lane_en        (lane_en[0]),
    .resp_pending   (resp_pending[0]),
    .seq_fail       (seq_fail[0])
  );

  emu_sru_mutant u_mutant (
    .*,
    .dma_stim_ready (dma_stim_ready[1]),
    .dma_resp_valid (dma_resp_valid[1]),
    .dma_resp_data  (dma_resp_data[1]),
    .stim_avail     (stim_avail[1]),
    .resp_space     (resp_space[1]),
    .rd_data        (rd_data[1]),
    .fail           (fail[1]),
    .lane_en        (lane_en[1]),
    .resp_pending   (resp_pending[1]),
    .seq_fail       (seq_fail[1])
  );

  // RESET
  initial assume (!rst_n);

  // POPS
  // This is the property sru_pop_one of make sru-proof, on the same request
  // lines. It is assumed in every step, which holds because the crossbar
  // drives these lines from registers only.
  logic started = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
  end

  always_comb begin
    if (started) begin
      assume (!(rd_en && rd_addr == 3'd7 && wr_en && wr_addr == 3'd7));
    end
  end

  // OUTPUTS
  always_comb begin
    stim_equal: assert (dma_stim_ready[0] == dma_stim_ready[1] && stim_avail[0] == stim_avail[1]);
    resp_equal: assert (dma_resp_valid[0] == dma_resp_valid[1] && dma_resp_data[0] == dma_resp_data[1]
                        && resp_space[0] == resp_space[1] && resp_pending[0] == resp_pending[1]);
    rd_data_equal: assert (rd_data[0] == rd_data[1]);
    window_equal: assert (fail[0] == fail[1] && lane_en[0] == lane_en[1] && seq_fail[0] == seq_fail[1]);
  end

endmodule
