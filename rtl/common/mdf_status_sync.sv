// Slow status bits into another clock: two flops, then a stability filter.
module mdf_status_sync #(
  parameter int WIDTH         = 1,
  parameter int STABLE_CYCLES = 16
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  localparam int COUNT_BITS = $clog2(STABLE_CYCLES + 1);

  logic [WIDTH-1:0]      seen;
  logic [WIDTH-1:0]      last;
  logic [COUNT_BITS-1:0] count;

  mdf_sync #(.WIDTH(WIDTH)) status_sync (.clk(clk), .rst(rst), .d(d), .q(seen));

  // The bits cross independently, so a new value is taken only after every bit has held still
  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      last  <= '0;
      count <= '0;
      q     <= '0;
    end else begin
      last <= seen;
      if (seen != last)                             count <= '0;
      else if (count != COUNT_BITS'(STABLE_CYCLES)) count <= count + 1'b1;
      if (count == COUNT_BITS'(STABLE_CYCLES))      q <= last;
    end

endmodule
