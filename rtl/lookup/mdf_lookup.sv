// Symbol table: two hashed banks of five ways, host slot commit.
module mdf_lookup
  import mdf_pkg::*;
(
  input  logic          clk,
  input  logic          rst,

  input  logic          req_valid,
  input  logic [63:0]   req_symbol,
  output logic          rsp_valid,                // LOOKUP_LATENCY cycles after req_valid
  output logic          rsp_hit,
  output logic [7:0]    rsp_bitmap,
  output logic [12:0]   rsp_instr,

  // host access, carried out in a cycle without req_valid
  input  logic          host_write,
  input  logic          host_read,
  input  slot_index_t   host_index,
  input  slot_t         host_slot,
  output logic          host_done,                // one pulse per write or read
  output slot_t         host_rd_slot              // valid with host_done after a read
);
endmodule
