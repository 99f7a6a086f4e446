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

  // DATA AND CONTROL
  for (genvar i = 0; i < 4; i++) begin : data
    ODDRX1F ddr (
      .SCLK(tx_clk),
      .RST (tx_rst),
      .D0  (tx_data[i]),
      .D1  (tx_data[i+4]),
      .Q   (txd[i])
    );
  end

  ODDRX1F control_ddr (
    .SCLK(tx_clk),
    .RST (tx_rst),
    .D0  (tx_en),
    .D1  (tx_en ^ tx_er),
    .Q   (tx_ctl)
  );

  // TRANSMIT CLOCK
  // TXC rises 2 ns after the data launch edge, in the middle of each 4 ns data window.
  // It keeps running through tx_rst because the PHY expects a free-running TXC.
  ODDRX1F clock_ddr (
    .SCLK(tx_clk90),
    .RST (1'b0),
    .D0  (1'b1),
    .D1  (1'b0),
    .Q   (txc)
  );

endmodule
