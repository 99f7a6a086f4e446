// Per-instrument message counters.
module mdf_stats
  import mdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,
  input  logic          hit_valid,
  input  logic [12:0]   hit_instr,

  input  logic          host_read,
  input  logic [12:0]   host_instr,
  output logic          host_done,
  output logic [31:0]   host_rd_data
);
endmodule
