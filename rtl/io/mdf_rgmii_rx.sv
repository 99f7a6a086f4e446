// RGMII receive pins: input delay and DDR capture into one byte per clock.
module mdf_rgmii_rx #(
  parameter int DELAY_TAPS = 0            // DELAYG taps on RXD and RX_CTL, set by the I/O budget
) (
  input  logic       rxc,
  input  logic       rx_ctl,
  input  logic [3:0] rxd,
  output logic       rx_clk,
  output logic [7:0] rx_data,             // rising-edge nibble in [3:0]
  output logic       rx_dv,
  output logic       rx_er
);
endmodule
