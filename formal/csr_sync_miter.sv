// Miter of the CSR against a copy with its request synchronizer mutated.
module csr_sync_miter (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_dispatch,
  input  logic        stat_hold,
  input  logic        stat_conflict,   // release 1.1 only
  input  logic        stat_stim_wait,
  input  logic        busy,
  input  logic [63:0] fail,
  input  logic [63:0] lane_en,
  input  logic        resp_pending
);

  // CSRS
  // The inputs are connected by name, so that the harness takes the CSR of
  // either release. Release 1.0 has no stat_conflict port and leaves it out.
  logic [1:0][31:0] apb_prdata;
  logic [1:0]       apb_pready;
  logic [1:0]       apb_pslverr;

  emu_csr u_reference (
    .*,
    .apb_prdata  (apb_prdata[0]),
    .apb_pready  (apb_pready[0]),
    .apb_pslverr (apb_pslverr[0])
  );

  emu_csr_mutant u_mutant (
    .*,
    .apb_prdata  (apb_prdata[1]),
    .apb_pready  (apb_pready[1]),
    .apb_pslverr (apb_pslverr[1])
  );

  // OUTPUTS
  always_comb begin
    prdata_equal: assert (apb_prdata[0] == apb_prdata[1]);
    pready_equal: assert (apb_pready[0] == apb_pready[1]);
    pslverr_equal: assert (apb_pslverr[0] == apb_pslverr[1]);
  end

endmodule
