// Feed receive MAC: preamble, FCS check and strip, RX FIFO into the core clock.
module mdf_rx_mac
  import mdf_pkg::*;
(
  input  logic       rx_clk,
  input  logic       rx_rst,                // asynchronous assert, released in rx_clk
  input  logic [7:0] rx_data,
  input  logic       rx_dv,
  input  logic       rx_er,

  // RGMII in-band status, rx_clk domain
  output logic       link_up,
  output logic [1:0] speed,
  output logic       duplex,

  input  logic       clk,
  input  logic       line_reset,            // core domain view of rx_rst, empties the read side
  output logic       fifo_valid,
  output rx_word_t   fifo_word,
  input  logic       fifo_ready
);
endmodule
