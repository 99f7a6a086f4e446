// Subscriber repack, frame header and sequence builder, with its transmit MAC.
module mdf_repack
  import mdf_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  bcast_t           bcast,
  input  logic             bitmap_bit,            // this port's bitmap bit, registered beside the port
  input  global_cfg_t      global_cfg,
  input  port_cfg_t        cfg,
  input  logic             seq_restart,
  input  logic             link_up,

  input  logic             tx_clk,
  input  logic             tx_rst,
  output logic [7:0]       tx_data,
  output logic             tx_en,
  output logic             tx_er,

  // FRAMES, MESSAGES, DROPS, DROPS_RING, DROPS_SLOT, DROPS_DOWN
  output logic [5:0][31:0] counters,
  output logic [63:0]      next_seq,
  output logic             tx_in_reset
);
endmodule
