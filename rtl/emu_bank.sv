// Store bank of 512 words of 64 bits in two macros.
module emu_bank (
  input  logic        clk,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [63:0] wr_data
);

  // Inner macro
  emu_sram u_sram_lo (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[31:0]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[31:0])
  );

  // Outer macro
  emu_sram u_sram_hi (
    .clk     (clk),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (rd_data[63:32]),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data[63:32])
  );

endmodule
