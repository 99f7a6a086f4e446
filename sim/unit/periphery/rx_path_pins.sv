// Feed receive path on real pins, for timing the I/O cells that cannot be placed out of context.
module rx_path_pins
  import mdf_pkg::*;
(
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  input  logic       rx_rst,
  input  logic       clk,
  input  logic       line_reset,
  output logic       fifo_valid,
  output rx_word_t   fifo_word,
  input  logic       fifo_ready,
  output logic       link_up,
  output logic [1:0] speed,
  output logic       duplex
);

  logic       rx_clk;
  logic [7:0] rx_data;
  logic       rx_dv;
  logic       rx_er;

  mdf_rgmii_rx pins (
    .rxc(rxc), .rx_ctl(rx_ctl), .rxd(rxd),
    .rx_clk(rx_clk), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er)
  );

  mdf_rx_mac mac (
    .rx_clk(rx_clk), .rx_rst(rx_rst), .rx_data(rx_data), .rx_dv(rx_dv), .rx_er(rx_er),
    .link_up(link_up), .speed(speed), .duplex(duplex),
    .clk(clk), .line_reset(line_reset),
    .fifo_valid(fifo_valid), .fifo_word(fifo_word), .fifo_ready(fifo_ready)
  );

endmodule
