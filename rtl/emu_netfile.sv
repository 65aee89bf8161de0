// Local net-word file of a cluster, in flops with one clock gate per row.
module emu_netfile #(
  parameter int DEPTH = 32
) (
  input  logic                       clk,
  input  logic                       scan_en,
  input  logic [6*$clog2(DEPTH)-1:0] rd_row,    // port p in the p-th field
  output logic [383:0]               rd_data,   // port p in bits 64p+63:64p
  input  logic                       op0_en,
  input  logic [$clog2(DEPTH)-1:0]   op0_row,
  input  logic [63:0]                op0_data,
  input  logic                       op1_en,
  input  logic [$clog2(DEPTH)-1:0]   op1_row,
  input  logic [63:0]                op1_data,
  input  logic                       fill_en,
  input  logic [$clog2(DEPTH)-1:0]   fill_row,
  input  logic [63:0]                fill_data
);

  localparam int ROW_BITS = $clog2(DEPTH);

  logic [DEPTH-1:0] hit_op0;
  logic [DEPTH-1:0] hit_op1;
  logic [DEPTH-1:0] hit_fill;
  logic [DEPTH-1:0] row_en;
  logic [DEPTH-1:0] row_clk;

  // ROW WRITE SELECTS AND CLOCK GATES
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    assign hit_op0[row] = op0_en && op0_row == ROW_BITS'(row);
    assign hit_op1[row] = op1_en && op1_row == ROW_BITS'(row);
    assign hit_fill[row] = fill_en && fill_row == ROW_BITS'(row);
    assign row_en[row] = hit_op0[row] || hit_op1[row] || hit_fill[row];

    emu_clock_gate u_gate (
      .clk     (clk),
      .en      (row_en[row]),
      .test_en (scan_en),
      .gclk    (row_clk[row])
    );
  end

  // LANE SLICES
  // Each lane keeps its bit of every row and its six read multiplexers in
  // one block, so that the placer can build the file as 64 narrow columns.
  for (genvar lane = 0; lane < 64; lane++) begin : g_lane
    logic [DEPTH-1:0] bits;

    for (genvar row = 0; row < DEPTH; row++) begin : g_bit
      logic bit_q;

      always_ff @(posedge row_clk[row]) begin
        if (hit_op1[row]) begin
          bit_q <= op1_data[lane];
        end else if (hit_op0[row]) begin
          bit_q <= op0_data[lane];
        end else begin
          bit_q <= fill_data[lane];
        end
      end

      assign bits[row] = bit_q;
    end

    for (genvar port = 0; port < 6; port++) begin : g_read
      assign rd_data[64*port+lane] = bits[rd_row[ROW_BITS*port +: ROW_BITS]];
    end
  end

endmodule
