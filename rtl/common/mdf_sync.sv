// Two-flop synchronizer.
module mdf_sync #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [1:0][WIDTH-1:0] sync_ff;

  always_ff @(posedge clk or posedge rst)
    if (rst) sync_ff <= {2{RESET_VALUE}};
    else     sync_ff <= {sync_ff[0], d};

  assign q = sync_ff[1];

endmodule
