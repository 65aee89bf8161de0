// Read data register placed beside one target.
module emu_xbar_read_reg (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_en,    // the target is read at the next edge
  input  logic [63:0] read_data,  // the target's output, unknown between reads
  output logic [63:0] data
);

  logic pending;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
    end else begin
      pending <= read_en;
    end
  end

  always_ff @(posedge clk) begin
    if (pending) begin
      data <= read_data;
    end
  end

endmodule
