// APB3 register slave with a four-phase crossing to the core registers.
module emu_csr (
  input  logic        pclk,
  input  logic        presetn,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [11:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  input  logic        clk,
  input  logic        rst_n,
  input  logic        stat_dispatch,
  input  logic        stat_hold,
  input  logic        stat_stim_wait,
  input  logic        busy,
  input  logic [63:0] fail,
  input  logic [63:0] lane_en,
  input  logic        resp_pending
);

  localparam logic [31:0] ID_VALUE = 32'h454D5501;

  localparam logic [2:0] REG_ID = 3'd0;
  localparam logic [2:0] REG_STATUS = 3'd1;
  localparam logic [2:0] REG_FAIL_LO = 3'd2;
  localparam logic [2:0] REG_FAIL_HI = 3'd3;
  localparam logic [2:0] REG_LANE_EN_LO = 3'd4;
  localparam logic [2:0] REG_LANE_EN_HI = 3'd5;
  localparam logic [2:0] REG_BUNDLES = 3'd6;
  localparam logic [2:0] REG_HOLDS = 3'd7;

  // HANDSHAKE
  //
  // The APB side sets index, write and wdata, then raises req, and holds all
  // of them until it sees ack. The core side acts once on a new req, raises
  // ack with rdata and error, and drops ack when it sees req low. The APB
  // side raises a new req only after it has seen ack low.
  //
  // Core reset:
  // - After its reset the core side is not armed until it has seen req low.
  //   It answers a req that is high before then with an error ack and does
  //   nothing, so a request made before the reset never takes effect. The
  //   core side looks at req only once core_up is set, two cycles after the
  //   reset, because the synchronizer shows its reset value before that.
  // - core_up, synchronized to pclk, ends a core access with PSLVERR at once
  //   while the core is in reset. An access that is waiting when core_up
  //   falls also ends at once, but req stays high until the core answers
  //   it, so a late answer is never taken for the next request. When the
  //   core was up again before req reached it, such a write still takes
  //   effect, after the reset has cleared the core registers.
  // - rdata and error keep no reset, so they stay stable for the APB side
  //   when a core reset drops ack under it.
  //
  // APB reset:
  // - presetn drops req and returns the APB side to idle. The request
  //   fields keep no reset, so a core that is just sampling them sees
  //   stable values, and the request takes effect once or not at all.
  // - After the reset, core accesses wait two cycles until both
  //   synchronizers show the core's own levels. The first sample of ack
  //   comes at least two pclk periods after req fell, later than the three
  //   clk cycles in which the core can still answer the dropped req, so an
  //   ack seen low then is never followed by an answer to the old request.

  // APB SIDE

  logic        core_up_pclk;
  logic        ack_pclk;
  logic [1:0]  settle;                     // synchronizer outputs valid after an APB reset
  logic        req;
  logic        waiting;                    // an APB access waits for ack
  logic [2:0]  req_index;
  logic        req_write;
  logic [31:0] req_wdata;
  logic        ack;
  logic        ack_error;
  logic [31:0] ack_rdata;
  logic        core_up;
  logic        core_starting;

  logic        access;
  logic        bad_addr;
  logic        id_addr;
  logic        start;
  logic        done;
  logic        done_error;
  logic [31:0] done_rdata;

  emu_sync u_sync_core_up (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (core_up),
    .q     (core_up_pclk)
  );

  emu_sync u_sync_ack (
    .clk   (pclk),
    .rst_n (presetn),
    .d     (ack),
    .q     (ack_pclk)
  );

  assign access = apb_psel && apb_penable && !apb_pready && !waiting;
  assign bad_addr = apb_paddr[11:5] != 7'd0 || apb_paddr[1:0] != 2'd0;
  assign id_addr = apb_paddr[4:2] == REG_ID;
  assign start = access && !bad_addr && !id_addr && core_up_pclk && settle[1] && !req && !ack_pclk;

  always_comb begin
    done = 1'b0;
    done_error = 1'b0;
    done_rdata = '0;
    if (waiting) begin
      done = !core_up_pclk || ack_pclk;
      done_error = !core_up_pclk || ack_error;
      done_rdata = done_error ? 32'd0 : ack_rdata;
    end else if (access) begin
      if (bad_addr) begin
        done = 1'b1;
        done_error = 1'b1;
      end else if (id_addr) begin
        done = 1'b1;
        done_rdata = ID_VALUE;
      end else if (!core_up_pclk && settle[1]) begin
        done = 1'b1;
        done_error = 1'b1;
      end
    end
  end

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      settle <= '0;
      req <= 1'b0;
      waiting <= 1'b0;
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
    end else begin
      settle <= {settle[0], 1'b1};
      if (start) begin
        req <= 1'b1;
      end else if (ack_pclk) begin
        req <= 1'b0;
      end
      if (start) begin
        waiting <= 1'b1;
      end else if (done) begin
        waiting <= 1'b0;
      end
      apb_pready <= done;
      apb_pslverr <= done && done_error;
    end
  end

  always_ff @(posedge pclk) begin
    if (start) begin
      req_index <= apb_paddr[4:2];
      req_write <= apb_pwrite;
      req_wdata <= apb_pwdata;
    end
    if (done) begin
      apb_prdata <= done_rdata;
    end
  end

  // CORE SIDE

  logic        req_core;
  logic        armed;
  logic        take;
  logic        perform;
  logic [31:0] read_value;
  logic        stim_wait;
  logic [31:0] bundles;
  logic [31:0] holds;
  logic        bundles_low_full;           // bundles[15:0] is all ones
  logic        holds_low_full;             // holds[15:0] is all ones

  emu_sync u_sync_req (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_core)
  );

  assign take = core_up && req_core && !ack;
  assign perform = take && armed;

  always_comb begin
    case (req_index)
      REG_STATUS: read_value = {28'd0, resp_pending, |fail, stim_wait, busy};
      REG_FAIL_LO: read_value = fail[31:0];
      REG_FAIL_HI: read_value = fail[63:32];
      REG_LANE_EN_LO: read_value = lane_en[31:0];
      REG_LANE_EN_HI: read_value = lane_en[63:32];
      REG_BUNDLES: read_value = bundles;
      REG_HOLDS: read_value = holds;
      default: read_value = '0;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_starting <= 1'b0;
      core_up <= 1'b0;
      armed <= 1'b0;
      ack <= 1'b0;
    end else begin
      core_starting <= 1'b1;
      core_up <= core_starting;
      if (core_up && !req_core) begin
        armed <= 1'b1;
      end
      if (take) begin
        ack <= 1'b1;
      end else if (!req_core) begin
        ack <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ack_error <= !armed;
      ack_rdata <= read_value;
    end
  end

  // Core registers; an APB write wins over a count in the same cycle.
  // The counters add in 16-bit halves to keep the carry chain short. The
  // upper half counts on a registered flag that the lower half is all ones,
  // which keeps the count exact in every cycle.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stim_wait <= 1'b0;
      bundles <= '0;
      holds <= '0;
      bundles_low_full <= 1'b0;
      holds_low_full <= 1'b0;
    end else begin
      if (stat_stim_wait) begin
        stim_wait <= 1'b1;
      end else if (perform && req_write && req_index == REG_STATUS && req_wdata[1]) begin
        stim_wait <= 1'b0;
      end

      if (perform && req_write && req_index == REG_BUNDLES) begin
        bundles <= req_wdata;
        bundles_low_full <= &req_wdata[15:0];
      end else if (stat_dispatch) begin
        bundles[15:0] <= bundles[15:0] + 16'd1;
        bundles_low_full <= bundles[15:0] == 16'hFFFE;
        if (bundles_low_full) begin
          bundles[31:16] <= bundles[31:16] + 16'd1;
        end
      end

      if (perform && req_write && req_index == REG_HOLDS) begin
        holds <= req_wdata;
        holds_low_full <= &req_wdata[15:0];
      end else if (stat_hold) begin
        holds[15:0] <= holds[15:0] + 16'd1;
        holds_low_full <= holds[15:0] == 16'hFFFE;
        if (holds_low_full) begin
          holds[31:16] <= holds[31:16] + 16'd1;
        end
      end
    end
  end

endmodule
