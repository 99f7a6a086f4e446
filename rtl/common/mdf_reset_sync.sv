// Reset synchronizer: asynchronous assert, synchronous release.
module mdf_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [1:0] sync_ff;

  always_ff @(posedge clk or posedge rst_in)
    if (rst_in) sync_ff <= 2'b11;
    else        sync_ff <= {sync_ff[0], 1'b0};

  assign rst_out = sync_ff[1];

endmodule
