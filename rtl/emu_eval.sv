// Evaluates one gate operation across the 64 lanes of a net word.
module emu_eval (
  input  logic [7:0]  tt,
  input  logic        force_on,
  input  logic        masked,
  input  logic [63:0] a,
  input  logic [63:0] b,
  input  logic [63:0] c,
  input  logic [63:0] lane_mask,
  input  logic [63:0] force_low,
  input  logic [63:0] force_high,
  output logic [63:0] result
);

  logic [63:0] lut;
  logic [63:0] clear_lanes;
  logic [63:0] set_lanes;
  logic [63:0] keep_lanes;
  logic [63:0] forced;

  // LANE CONTROLS
  // These depend on registers only, so they settle before the operands do.
  assign clear_lanes = force_on ? force_low : '0;
  assign set_lanes = force_on ? force_high : '0;
  assign keep_lanes = masked ? ~lane_mask : '0;

  // TRUTH TABLE
  always_comb begin
    for (int lane = 0; lane < 64; lane++) begin
      lut[lane] = tt[{a[lane], b[lane], c[lane]}];
    end
  end

  // FORCE AND MASK
  assign forced = (lut & ~clear_lanes) | set_lanes;
  assign result = (keep_lanes & c) | (~keep_lanes & forced);

endmodule
