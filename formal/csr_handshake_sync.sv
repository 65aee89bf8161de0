// Two-flop synchronizer model whose first stage may resolve one edge late.
module emu_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic d,
  output logic q
);

  logic meta;
  logic kept;                              // meta kept its old value at the last edge
  (* anyseq *) logic resolve_late;

  // INPUT CHANGES
  // An edge can only go metastable when d changed after the edge before. A
  // d that was steady for a whole period, as it is at the first edge after
  // the reset while meta still holds its reset value, is taken. A change at
  // the step of an edge comes after that edge, which samples the step before.
  logic clk_last;
  logic d_last;
  logic moved;                             // d changed after the last edge, before this step
  logic moved_now;

  initial begin
    clk_last = 1'b1;
    d_last = 1'b0;
    moved = 1'b1;
  end

  assign moved_now = (clk && !clk_last ? 1'b0 : moved) || d != d_last;

  always @($global_clock) begin
    clk_last <= clk;
    d_last <= d;
    moved <= moved_now;
  end

  // A first stage that differs from a d that has just changed may keep its
  // old value for one edge, so a change of d reaches q after two or three
  // edges. A pulse of d shorter than a clock period may be lost.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta <= 1'b0;
      kept <= 1'b0;
      q <= 1'b0;
    end else begin
      if (d != meta && moved_now && resolve_late && !kept) begin
        kept <= 1'b1;
      end else begin
        meta <= d;
        kept <= 1'b0;
      end
      q <= meta;
    end
  end

endmodule
