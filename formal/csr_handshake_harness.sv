// Proof harness of the CSR handshake between the APB clock and the core clock.
module csr_handshake_harness (
  input  logic        clk_next,
  input  logic        pclk_next,
  input  logic        core_reset_in_n,
  input  logic        apb_reset_in_n,
  input  logic        late_release_clk,
  input  logic        late_release_pclk,
  input  logic        master_go,
  input  logic [1:0]  master_target,
  input  logic        master_write,
  input  logic [31:0] master_wdata,
  input  logic        stat_dispatch,
  input  logic        stat_hold,
  input  logic        stat_conflict,
  input  logic        stat_stim_wait,
  input  logic        busy,
  input  logic [63:0] fail,
  input  logic [63:0] lane_en,
  input  logic        resp_pending
);

  // CLOCKS
  // The clocks are registers of the solver's global clock, so a step knows
  // the edges of the next step. The ghost logic below sees in one step the
  // values that the edges of the next step sample.
  logic       clk;
  logic       pclk;
  logic       clk_edge;                    // clk rises at the next step
  logic       pclk_edge;                   // pclk rises at the next step
  logic       clk_rose;                    // clk rose at this step
  logic       pclk_rose;                   // pclk rose at this step
  logic [1:0] clk_edges;                   // clk edges since the last pclk edge
  logic [1:0] clk_edges_last;              // clk edges in the pclk period before
  logic [2:0] period_edges;

  initial begin
    clk = 1'b0;
    pclk = 1'b0;
    clk_rose = 1'b0;
    pclk_rose = 1'b0;
    clk_edges = 2'd3;
    clk_edges_last = 2'd3;
  end

  always @($global_clock) begin
    clk <= clk_next;
    pclk <= pclk_next;
    clk_rose <= clk_edge;
    pclk_rose <= pclk_edge;
  end

  assign clk_edge = clk_next && !clk;
  assign pclk_edge = pclk_next && !pclk;

  // The pclk period is longer than one and a half clk periods, so every
  // pclk period holds a clk edge and every two periods in a row hold three.
  // A clk edge at the step of a pclk edge counts in the period that this
  // pclk edge ends. Periods before the first pclk edge are free.
  assign period_edges = clk_edges + clk_edge;

  always @($global_clock) begin
    if (pclk_edge) begin
      clk_edges <= 2'd0;
      clk_edges_last <= period_edges > 3'd3 ? 2'd3 : period_edges[1:0];
    end else begin
      clk_edges <= period_edges > 3'd3 ? 2'd3 : period_edges[1:0];
    end
  end

  always_comb begin
    if (pclk_edge) begin
      pclk_period: assume (period_edges >= 3'd1 && period_edges + clk_edges_last >= 3'd3);
    end
  end

  // RESETS
  // Both reset pins are low at power-up and free after it. The core reset
  // pin feeds one synchronizer in each clock domain.
  logic first_step;
  logic rst_n;
  logic presetn;
  logic core_rst_pclk_n;

  initial first_step = 1'b1;

  always @($global_clock) first_step <= 1'b0;

  always_comb begin
    if (first_step) begin
      power_up: assume (!core_reset_in_n && !apb_reset_in_n);
    end
  end

  // The first stage of either core reset synchronizer may resolve low at
  // the first edge after the pin rises, which a late pin alone cannot show
  // in one domain only. Such a synchronizer sees the release just after
  // that edge. The choice is made once per release, so its input never
  // glitches.
  logic core_reset_last_n;
  logic core_rise;
  logic late_clk;
  logic late_pclk;
  logic late_clk_kept;
  logic late_pclk_kept;
  logic released_clk;                      // a clk edge has come since the pin rose
  logic released_pclk;                     // a pclk edge has come since the pin rose
  logic core_reset_clk_n;
  logic core_reset_pclk_n;

  initial begin
    core_reset_last_n = 1'b0;
    late_clk_kept = 1'b0;
    late_pclk_kept = 1'b0;
    released_clk = 1'b0;
    released_pclk = 1'b0;
  end

  assign core_rise = core_reset_in_n && !core_reset_last_n;
  assign late_clk = core_rise ? late_release_clk : late_clk_kept;
  assign late_pclk = core_rise ? late_release_pclk : late_pclk_kept;
  assign core_reset_clk_n = core_reset_in_n && (released_clk || !late_clk);
  assign core_reset_pclk_n = core_reset_in_n && (released_pclk || !late_pclk);

  always @($global_clock) begin
    core_reset_last_n <= core_reset_in_n;
    late_clk_kept <= late_clk;
    late_pclk_kept <= late_pclk;
    released_clk <= core_reset_in_n && (released_clk || clk_rose && core_reset_last_n);
    released_pclk <= core_reset_in_n && (released_pclk || pclk_rose && core_reset_last_n);
  end

  emu_reset_sync u_core_reset (
    .clk       (clk),
    .rst_n_in  (core_reset_clk_n),
    .scan_mode (1'b0),
    .rst_n_out (rst_n)
  );

  emu_reset_sync u_core_reset_pclk (
    .clk       (pclk),
    .rst_n_in  (core_reset_pclk_n),
    .scan_mode (1'b0),
    .rst_n_out (core_rst_pclk_n)
  );

  emu_reset_sync u_apb_reset (
    .clk       (pclk),
    .rst_n_in  (apb_reset_in_n),
    .scan_mode (1'b0),
    .rst_n_out (presetn)
  );

  // APB MASTER
  // Targets are ID (read or write), STATUS (write) and BUNDLES (read or
  // write). Each transfer takes the next value of a counter as its tag.
  logic        apb_psel;
  logic        apb_penable;
  logic        apb_pwrite;
  logic [11:0] apb_paddr;
  logic [31:0] apb_pwdata;
  logic [31:0] apb_prdata;
  logic        apb_pready;
  logic        apb_pslverr;
  logic        master_begin;
  logic [7:0]  access_count;
  logic [7:0]  xfer_tag;
  logic        xfer_core;                  // the transfer targets a core register

  assign master_begin = master_go && (!apb_psel || apb_penable && apb_pready);

  always_ff @(posedge pclk or negedge presetn) begin
    if (!presetn) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end else if (master_begin) begin
      apb_psel <= 1'b1;
      apb_penable <= 1'b0;
    end else if (apb_psel && !apb_penable) begin
      apb_penable <= 1'b1;
    end else if (apb_psel && apb_pready) begin
      apb_psel <= 1'b0;
      apb_penable <= 1'b0;
    end
  end

  always_ff @(posedge pclk) begin
    if (master_begin) begin
      case (master_target)
        2'd0: apb_paddr <= 12'h000;
        2'd1: apb_paddr <= 12'h004;
        default: apb_paddr <= 12'h018;
      endcase
      apb_pwrite <= master_target == 2'd1 || master_write;
      apb_pwdata <= master_wdata;
      xfer_tag <= access_count;
      access_count <= access_count + 8'd1;
    end
  end

  assign xfer_core = apb_paddr != 12'h000;

  // CSR
  // The 1.1 CSR has no core reset in pclk and ends a waiting access while
  // core_up_pclk is low, so core_up_pclk stands in for clean there. Its
  // answer also carries ack_error.
  logic        start;
  logic        perform;
  logic [31:0] ack_rdata;
  logic        waiting;
  logic        ack_pclk;
  logic        clean;
  logic        core_up;
  logic [7:0]  req_tag;
`ifdef CSR_RELEASE_1_1
  logic        ack_error;
  logic [32:0] answer;

  assign answer = {ack_error, ack_rdata};
`else
  logic [31:0] answer;

  assign answer = ack_rdata;
`endif

  emu_csr u_csr (
    .pclk            (pclk),
    .presetn         (presetn),
`ifndef CSR_RELEASE_1_1
    .core_rst_pclk_n (core_rst_pclk_n),
`endif
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .clk             (clk),
    .rst_n           (rst_n),
    .stat_dispatch   (stat_dispatch),
    .stat_hold       (stat_hold),
    .stat_conflict   (stat_conflict),
    .stat_stim_wait  (stat_stim_wait),
    .busy            (busy),
    .fail            (fail),
    .lane_en         (lane_en),
    .resp_pending    (resp_pending),
    .access_tag      (xfer_tag),
    .req_tag         (req_tag),
    .start           (start),
    .perform         (perform),
`ifdef CSR_RELEASE_1_1
    .ack_error       (ack_error),
`endif
    .ack_rdata       (ack_rdata),
    .waiting         (waiting),
    .ack_pclk        (ack_pclk),
`ifdef CSR_RELEASE_1_1
    .core_up_pclk    (clean),
`else
    .clean           (clean),
`endif
    .core_up         (core_up)
  );

  // ACCESS RECORDS
  // The request fields hold the request of the latest start. Its record
  // follows it from the start until its transfer ends, or until an APB
  // reset orphans it. The transfer flags belong to the transfer on the bus
  // and see the core reset pin from its setup edge on. A fall of the pin at
  // the step of an edge counts after that edge.
  localparam logic [2:0] REQUEST_NONE = 3'd0;
  localparam logic [2:0] REQUEST_LIVE = 3'd1;
  localparam logic [2:0] REQUEST_ORPHAN = 3'd2;
  localparam logic [2:0] REQUEST_DONE_OK = 3'd3;
  localparam logic [2:0] REQUEST_DONE_ERROR = 3'd4;

  logic [2:0] request_state;
  logic [7:0] request_tag;
  logic [1:0] request_performs;
  logic       request_after_orphan;        // started while an earlier request was orphaned
  logic       request_fall;                // the pin fell after the request was made
  logic       fall_before;                 // fell before the transfer's request was performed
  logic       fall_after;                  // fell after the transfer's request was performed
  logic       fall_before_take;            // fell before the APB side took the answer
  logic       fall_in_setup;               // fell during the setup phase
  logic       answer_taken;                // the APB side took the transfer's answer

  logic       core_fall;
  logic       perform_edge;
  logic       start_edge;
  logic       setup_edge;
  logic       end_edge;
  logic       taking;
  logic       request_open;
  logic [1:0] xfer_performs;
  logic [1:0] end_performs;
  logic       request_fall_now;
  logic       fall_before_now;
  logic       fall_after_now;
  logic       fall_before_take_now;

  initial begin
    request_state = REQUEST_NONE;
    request_performs = 2'd0;
    request_after_orphan = 1'b0;
    request_fall = 1'b0;
    fall_before = 1'b0;
    fall_after = 1'b0;
    fall_before_take = 1'b0;
    fall_in_setup = 1'b0;
    answer_taken = 1'b0;
  end

  assign core_fall = core_reset_last_n && !core_reset_in_n;
  assign perform_edge = perform && clk_edge;
  assign start_edge = start && pclk_edge;
  assign setup_edge = pclk_edge && presetn && master_begin;
  assign end_edge = pclk_edge && apb_psel && apb_penable && apb_pready;
  assign taking = pclk_edge && waiting && ack_pclk && clean;
  assign request_open = request_state == REQUEST_LIVE || request_state == REQUEST_ORPHAN;
  assign xfer_performs = request_state == REQUEST_LIVE ? request_performs : 2'd0;
  assign end_performs = xfer_performs + (perform_edge && request_state == REQUEST_LIVE);
  assign request_fall_now = request_fall || core_fall;
  assign fall_before_now = fall_before || core_fall && xfer_performs == 2'd0;
  assign fall_after_now = fall_after || core_fall && xfer_performs != 2'd0;
  assign fall_before_take_now = fall_before_take || core_fall && !answer_taken;

  always @($global_clock) begin
    request_fall <= request_fall_now;
    fall_before <= fall_before_now;
    fall_after <= fall_after_now;
    fall_before_take <= fall_before_take_now;
    fall_in_setup <= fall_in_setup || core_fall && apb_psel && !apb_penable;
    answer_taken <= answer_taken || taking;

    if (perform_edge && request_open && request_performs != 2'd3) begin
      request_performs <= request_performs + 2'd1;
    end

    if (!presetn && request_state == REQUEST_LIVE) begin
      request_state <= REQUEST_ORPHAN;
    end else if (end_edge && request_state == REQUEST_LIVE) begin
      request_state <= apb_pslverr ? REQUEST_DONE_ERROR : REQUEST_DONE_OK;
    end
    if (start_edge) begin
      request_state <= REQUEST_LIVE;
      request_tag <= xfer_tag;
      request_performs <= 2'd0;
      request_after_orphan <= request_state == REQUEST_ORPHAN;
      request_fall <= 1'b0;
    end

    if (setup_edge) begin
      fall_before <= 1'b0;
      fall_after <= 1'b0;
      fall_before_take <= 1'b0;
      fall_in_setup <= 1'b0;
      answer_taken <= 1'b0;
    end
  end

  // PROPERTIES PER ACCESS
  // An access that ends with PSLVERR has no effect. An access that ends
  // without error was performed exactly once, and the core reset pin did
  // not fall from its setup edge up to the edge at which the APB side took
  // the answer, which follows the perform.
  always_comb begin
    if (end_edge && apb_pslverr) begin
      error_no_effect: assert (end_performs == 2'd0 || fall_after_now);
    end
    if (end_edge && !apb_pslverr) begin
      ok_performed_once: assert (end_performs == {1'b0, xfer_core});
      ok_no_reset: assert (!xfer_core || !fall_before_now && !fall_before_take_now);
    end
  end

  // PROPERTIES PER PERFORM
  // A perform belongs to the request of a transfer on the bus, or to one
  // that an APB reset orphaned, and never to a transfer that has ended or
  // to a request older than the last fall of the core reset pin.
  always_comb begin
    if (perform_edge) begin
      error_not_performed_late: assert (request_state != REQUEST_DONE_ERROR);
      perform_requested: assert (request_state != REQUEST_NONE);
      perform_once: assert (request_state != REQUEST_DONE_OK && request_performs == 2'd0);
      perform_before_reset: assert (!request_fall_now);
      if (request_state == REQUEST_LIVE) begin
        perform_tag: assert (req_tag == xfer_tag && request_tag == xfer_tag);
      end
      if (request_state == REQUEST_ORPHAN) begin
        orphan_tag: assert (req_tag == request_tag);
      end
    end
  end

  // ANSWER STABILITY
  // The APB side takes ack_rdata at a pclk edge after which waiting,
  // ack_pclk and clean were high. It may not change from the pclk edge
  // before up to and including that edge, a change at the same step as
  // either edge included.
  logic [$bits(answer)-1:0] answer_last;
  logic        answer_steady;              // no change since the last pclk edge
  logic        answer_steady_now;
  logic        pclk_edge_last;
  logic        taking_last;

  initial begin
    answer_steady = 1'b1;
    pclk_edge_last = 1'b0;
    taking_last = 1'b0;
  end

  assign answer_steady_now = answer_steady && answer == answer_last;

  always @($global_clock) begin
    answer_last <= answer;
    pclk_edge_last <= pclk_edge;
    taking_last <= taking;
    answer_steady <= pclk_edge_last ? answer == answer_last : answer_steady_now;
  end

  always_comb begin
    if (taking_last) begin
      answer_stable: assert (answer_steady_now);
    end
  end

  // ANSWER AFTER A CORE RESET
  // An access to a core register ends without PSLVERR when its setup edge
  // is the third pclk edge, or a later one, that the pclk synchronizer of
  // the core reset samples high, and neither reset pin falls during it. An
  // APB reset may end just before the setup edge.
  logic [1:0] release_edges;               // pclk edges since the core reset's release
  logic [1:0] release_edges_now;
  logic [1:0] xfer_release_edges;          // release edges before the setup edge
  logic       xfer_quiet;                  // no reset since the setup edge
  logic       xfer_quiet_now;

  initial begin
    release_edges = 2'd0;
    xfer_release_edges = 2'd0;
    xfer_quiet = 1'b0;
  end

  assign release_edges_now = core_reset_pclk_n ? release_edges : 2'd0;
  assign xfer_quiet_now = xfer_quiet && !core_fall && presetn;

  always @($global_clock) begin
    release_edges <= core_reset_pclk_n ? release_edges + (pclk_edge && release_edges != 2'd3) : 2'd0;
    xfer_quiet <= xfer_quiet_now;
    if (setup_edge) begin
      xfer_release_edges <= release_edges_now;
      xfer_quiet <= 1'b1;
    end
  end

  // The 1.1 CSR waits for core_up_pclk instead, so the bound is not its own.
`ifndef CSR_RELEASE_1_1
  always_comb begin
    if (end_edge && xfer_core && xfer_release_edges >= 2'd2 && xfer_quiet_now) begin
      ready_no_error: assert (!apb_pslverr);
    end
  end
`endif

  // RESPONSE TIME
  // While clean stays high and no APB reset comes, a request ends its access
  // by its eighth pclk edge after the start edge and an access ends by the
  // fourteenth after its setup edge. Both bounds are tight. An access phase
  // that sees clean low at a pclk edge once settle has filled must end at
  // the next one, or a request that met an unarmed core would hang the bus.
  localparam logic [3:0] RESPONSE_EDGES = 4'd8;
  localparam logic [4:0] ACCESS_EDGES = 5'd14;

  logic [3:0] request_edges;               // pclk edges since the start edge
  logic       request_clean;               // clean stayed high since the start edge
  logic       request_clean_now;
  logic [4:0] xfer_edges;                  // pclk edges since the setup edge
  logic       xfer_clean;                  // clean stayed high since the setup edge
  logic       xfer_clean_now;
  logic [2:0] apb_edges;                   // pclk edges since the APB reset, up to four
  logic       clean_lost;                  // an access phase saw clean low with settle full
  logic       error_due;                   // clean_lost at the last pclk edge

  initial begin
    request_edges = 4'd0;
    request_clean = 1'b0;
    xfer_edges = 5'd0;
    xfer_clean = 1'b0;
    apb_edges = 3'd0;
    error_due = 1'b0;
  end

  assign request_clean_now = request_clean && clean;
  assign xfer_clean_now = xfer_clean && clean;
  assign clean_lost = presetn && apb_edges == 3'd4 && apb_psel && apb_penable && !apb_pready && !clean;

  always @($global_clock) begin
    request_clean <= request_clean_now;
    xfer_clean <= xfer_clean_now;
    apb_edges <= !presetn ? 3'd0 : apb_edges + (pclk_edge && apb_edges != 3'd4);
    if (pclk_edge) begin
      request_edges <= request_edges + (request_edges != 4'd15);
      xfer_edges <= xfer_edges + (xfer_edges != 5'd31);
      error_due <= clean_lost;
    end
    if (start_edge) begin
      request_edges <= 4'd0;
      request_clean <= 1'b1;
    end
    if (setup_edge) begin
      xfer_edges <= 5'd0;
      xfer_clean <= 1'b1;
    end
  end

`ifndef CSR_RELEASE_1_1
  always_comb begin
    if (pclk_edge && presetn && request_state == REQUEST_LIVE && request_clean_now &&
        request_edges == RESPONSE_EDGES - 4'd1) begin
      answer_in_time: assert (end_edge);
    end
    if (pclk_edge && presetn && apb_psel && xfer_clean_now && xfer_edges == ACCESS_EDGES - 5'd1) begin
      access_in_time: assert (end_edge);
    end
    if (pclk_edge && presetn && error_due) begin
      error_in_time: assert (end_edge);
    end
  end
`endif

  // COVERS
  always_comb begin
    if (end_edge && request_state == REQUEST_LIVE && request_clean_now) begin
      cover_answer_last_edge: cover (request_edges == RESPONSE_EDGES - 4'd1);
    end
    if (end_edge && xfer_clean_now) begin
      cover_access_last_edge: cover (xfer_edges == ACCESS_EDGES - 5'd1);
    end
    if (pclk_edge && clean_lost) begin
      cover_clean_lost_waiting: cover (waiting);
    end
    if (end_edge && xfer_core && request_state == REQUEST_LIVE) begin
      cover_ok: cover (!apb_pslverr);
      cover_error_reset_after_request: cover (apb_pslverr && request_fall_now);
      cover_ok_reset_after_take: cover (!apb_pslverr && fall_after_now);
      cover_after_apb_reset: cover (!apb_pslverr && request_after_orphan);
    end
    if (end_edge && xfer_core) begin
      cover_error_short_reset: cover (apb_pslverr && fall_in_setup && core_up);
      cover_error_second_edge: cover (apb_pslverr && xfer_release_edges == 2'd1 && xfer_quiet_now);
    end
    if (perform_edge) begin
      cover_orphan_performed: cover (request_state == REQUEST_ORPHAN);
    end
  end

endmodule
