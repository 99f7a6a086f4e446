// RGMII in-band link status, taken between frames.
module mdf_inband_status (
  input  logic       rx_clk,
  input  logic       rx_rst,
  input  logic [7:0] rx_data,
  input  logic       rx_dv,
  input  logic       rx_er,
  output logic       link_up,
  output logic [1:0] speed,
  output logic       duplex
);
endmodule
