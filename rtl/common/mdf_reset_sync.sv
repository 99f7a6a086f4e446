// Reset synchronizer: asynchronous assert, synchronous release.
module mdf_reset_sync (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);
endmodule
