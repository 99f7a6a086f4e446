// Simple dual-port block RAM with the write and read ports in different clocks.
module mdf_dual_clock_ram #(
  parameter int WIDTH = 8,
  parameter int ADDR_BITS = 11
) (
  input  logic                 wr_clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,

  input  logic                 rd_clk,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);

  logic [WIDTH-1:0] mem [1 << ADDR_BITS];

  always_ff @(posedge wr_clk)
    if (wr_en) mem[wr_addr] <= wr_data;

  always_ff @(posedge rd_clk)
    rd_data <= mem[rd_addr];

endmodule
