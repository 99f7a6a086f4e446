// Stand-in for the top level that puts every I/O primitive of the pin plan on its site.
module pin_fit (
  input         ref_clk,
  input         host_reset_n,
  input         qspi_sclk,
  input         qspi_cs_n,
  inout  [3:0]  qspi_io,
  output        host_irq,
  input  [1:0]  feed_rxc,
  input  [1:0]  feed_rx_ctl,
  input  [7:0]  feed_rxd,
  output [1:0]  feed_txc,
  output [1:0]  feed_tx_ctl,
  output [7:0]  feed_txd,
  output [1:0]  feed_phy_reset_n,
  input  [7:0]  sub_rxc,
  input  [7:0]  sub_rx_ctl,
  input  [31:0] sub_rxd,
  output [7:0]  sub_txc,
  output [7:0]  sub_tx_ctl,
  output [31:0] sub_txd,
  output [1:0]  sub_phy_reset_n,
  output [1:0]  mdc,
  inout  [1:0]  mdio
);

  // PLL
  wire core_clk, tx_clk, tx_clk90, pll_locked;

  (* FREQUENCY_PIN_CLKI = "25", FREQUENCY_PIN_CLKOP = "125", FREQUENCY_PIN_CLKOS = "125",
     FREQUENCY_PIN_CLKOS2 = "100" *)
  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(5), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(4), .CLKOP_CPHASE(3), .CLKOP_ENABLE("ENABLED"),
    .CLKOS_DIV(4), .CLKOS_CPHASE(4), .CLKOS_ENABLE("ENABLED"),
    .CLKOS2_DIV(5), .CLKOS2_CPHASE(4), .CLKOS2_ENABLE("ENABLED")
  ) pll (
    .CLKI(ref_clk), .CLKFB(tx_clk), .CLKOP(tx_clk), .CLKOS(tx_clk90), .CLKOS2(core_clk),
    .LOCK(pll_locked), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0), .PHASESEL1(1'b0),
    .PHASEDIR(1'b0), .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .PLLWAKESYNC(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0)
  );

  // RECEIVE CAPTURE
  wire [9:0]  rxc    = {sub_rxc, feed_rxc};
  wire [9:0]  rx_ctl = {sub_rx_ctl, feed_rx_ctl};
  wire [39:0] rxd    = {sub_rxd, feed_rxd};
  reg  [9:0]  rx_fold;

  genvar port, bit_index;
  generate
    for (port = 0; port < 10; port = port + 1) begin : g_rx
      wire [4:0] pins = {rx_ctl[port], rxd[4*port+3:4*port]};
      wire [4:0] delayed, rise, fall;
      reg  [9:0] captured;

      for (bit_index = 0; bit_index < 5; bit_index = bit_index + 1) begin : g_bit
        DELAYG #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(45)) delay (
          .A(pins[bit_index]), .Z(delayed[bit_index]));
        IDDRX1F capture (
          .D(delayed[bit_index]), .SCLK(rxc[port]), .RST(1'b0),
          .Q0(rise[bit_index]), .Q1(fall[bit_index]));
      end

      always @(posedge rxc[port]) begin
        captured      <= {rise, fall};
        rx_fold[port] <= ^captured;
      end
    end
  endgenerate

  // TRANSMIT LAUNCH
  reg [9:0]  core_seen;
  reg [50:0] tx_pattern;
  wire [9:0]  txc_pins, tx_ctl_pins;
  wire [39:0] txd_pins;

  always @(posedge core_clk) core_seen <= rx_fold;
  always @(posedge tx_clk) tx_pattern <= {tx_pattern[49:0], ^core_seen};

  generate
    for (port = 0; port < 10; port = port + 1) begin : g_tx
      ODDRX1F clock_out (
        .D0(1'b1), .D1(1'b0), .SCLK(tx_clk90), .RST(1'b0), .Q(txc_pins[port]));
      ODDRX1F control_out (
        .D0(tx_pattern[5*port]), .D1(tx_pattern[5*port+1]), .SCLK(tx_clk), .RST(1'b0),
        .Q(tx_ctl_pins[port]));
      for (bit_index = 0; bit_index < 4; bit_index = bit_index + 1) begin : g_bit
        ODDRX1F data_out (
          .D0(tx_pattern[5*port+bit_index+1]), .D1(tx_pattern[5*port+bit_index+2]),
          .SCLK(tx_clk), .RST(1'b0), .Q(txd_pins[4*port+bit_index]));
      end
    end
  endgenerate

  assign {sub_txc, feed_txc}       = txc_pins;
  assign {sub_tx_ctl, feed_tx_ctl} = tx_ctl_pins;
  assign {sub_txd, feed_txd}       = txd_pins;

  // HOST AND MANAGEMENT
  reg [3:0] qspi_shift;
  reg       qspi_drive;
  reg [5:0] mdc_divider;
  reg [1:0] mdio_out;
  reg [7:0] ref_count;

  always @(posedge qspi_sclk or posedge qspi_cs_n)
    if (qspi_cs_n) begin
      qspi_shift <= 4'd0;
      qspi_drive <= 1'b0;
    end else begin
      qspi_shift <= qspi_io;
      qspi_drive <= ^qspi_shift;
    end

  always @(posedge core_clk) begin
    mdc_divider <= mdc_divider + 6'd1;
    mdio_out    <= mdio ^ {2{^qspi_shift}};
  end

  always @(posedge ref_clk) ref_count <= ref_count + 8'd1;

  assign qspi_io          = qspi_drive ? qspi_shift : 4'bzzzz;
  assign mdc              = {2{mdc_divider[5]}};
  assign mdio             = mdc_divider[4] ? mdio_out : 2'bzz;
  assign host_irq         = ^core_seen ^ pll_locked ^ ref_count[7];
  assign feed_phy_reset_n = {2{host_reset_n}};
  assign sub_phy_reset_n  = {2{host_reset_n}};

endmodule
