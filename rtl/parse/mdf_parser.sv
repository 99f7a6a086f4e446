// Feed parser: frame checks, packet header, message split and message buffer.
module mdf_parser
  import mdf_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              line_reset,         // receive side of this line in reset, core domain

  // RX FIFO, show-ahead
  input  logic              fifo_valid,
  input  rx_word_t          fifo_word,
  output logic              fifo_ready,

  input  logic [31:0]       group,
  input  logic [15:0]       udp_port,

  // complete messages, in line order
  output logic              desc_valid,
  output msg_desc_t         desc,
  input  logic              desc_pop,

  // message buffer read, data one cycle after the address
  input  logic [8:0]        buf_rd_addr,
  output logic [31:0]       buf_rd_data,
  input  logic [9:0]        buf_free_ptr,       // with wrap bit, words before it are free

  // RX_FRAMES, RX_FCS_ERRORS, RX_ERRORS, FILTERED, IP_ERRORS, PKT_CRC_ERRORS,
  // MSG_CRC_ERRORS, MALFORMED, MESSAGES, BUFFER_DROPS, DISCARDED
  output logic [10:0][31:0] counters
);
endmodule
