// Stand-in top level whose PHY reset flop has no value for its first microsecond.
`timescale 1ns / 1ps

module mdf_top (
  input  logic        ref_clk,
  input  logic        host_reset_n,
  input  logic        qspi_sclk,
  input  logic        qspi_cs_n,
  inout  wire  [3:0]  qspi_io,
  output logic        host_irq,
  input  logic [1:0]  feed_rxc,
  input  logic [1:0]  feed_rx_ctl,
  input  logic [7:0]  feed_rxd,
  output logic [1:0]  feed_txc,
  output logic [1:0]  feed_tx_ctl,
  output logic [7:0]  feed_txd,
  output logic [1:0]  feed_phy_reset_n,
  input  logic [7:0]  sub_rxc,
  input  logic [7:0]  sub_rx_ctl,
  input  logic [31:0] sub_rxd,
  output logic [7:0]  sub_txc,
  output logic [7:0]  sub_tx_ctl,
  output logic [31:0] sub_txd,
  output logic [1:0]  sub_phy_reset_n,
  output logic [1:0]  mdc,
  inout  wire  [1:0]  mdio
);

  logic phy_released = 1'bx;

  initial begin
    #1_000 phy_released = 1'b0;
    #69_000 phy_released = 1'b1;
  end

  assign qspi_io          = 4'bzzzz;
  assign mdio             = 2'bzz;
  assign host_irq         = 1'b0;
  assign feed_txc         = {2{ref_clk}};
  assign feed_tx_ctl      = '0;
  assign feed_txd         = '0;
  assign feed_phy_reset_n = {2{phy_released}};
  assign sub_txc          = {8{ref_clk}};
  assign sub_tx_ctl       = '0;
  assign sub_txd          = '0;
  assign sub_phy_reset_n  = {2{phy_released}};
  assign mdc              = '0;

endmodule
