// RGMII transmit pins: DDR launch, TXC from the 90-degree clock.
module mdf_rgmii_tx (
  input  logic       tx_clk,
  input  logic       tx_clk90,
  input  logic       tx_rst,
  input  logic [7:0] tx_data,
  input  logic       tx_en,
  input  logic       tx_er,
  output logic       txc,
  output logic       tx_ctl,
  output logic [3:0] txd
);
endmodule
