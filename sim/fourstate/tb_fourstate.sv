// Four-state check that no control output is unknown after reset.
`timescale 1ns / 1ps

module tb_fourstate #(
  parameter int PHY_HOLD_LOG2 = 9         // the PHY reset hold of the netlist under test
);

  // CLOCKS
  logic       ref_clk = 1'b0;
  logic [1:0] feed_rxc = '0;
  logic [7:0] sub_rxc = '0;

  always #20 ref_clk = ~ref_clk;                // 25 MHz
  always #4  feed_rxc = ~feed_rxc;              // 125 MHz
  always #4.1 sub_rxc = ~sub_rxc;

  // PINS
  logic        host_reset_n = 1'b0;
  logic        qspi_sclk = 1'b0;
  logic        qspi_cs_n = 1'b1;
  wire  [3:0]  qspi_io;
  wire         host_irq;
  wire  [1:0]  feed_txc, feed_tx_ctl, feed_phy_reset_n;
  wire  [7:0]  feed_txd;
  wire  [7:0]  sub_txc, sub_tx_ctl;
  wire  [31:0] sub_txd;
  wire  [1:0]  sub_phy_reset_n, mdc;
  wire  [1:0]  mdio;

  // The BMC and the PHYs hold weak pull-ups on their shared lines.
  pullup (weak1) qspi_pull[3:0] (qspi_io);
  pullup (weak1) mdio_pull[1:0] (mdio);

  mdf_top dut (
    .ref_clk          (ref_clk),
    .host_reset_n     (host_reset_n),
    .qspi_sclk        (qspi_sclk),
    .qspi_cs_n        (qspi_cs_n),
    .qspi_io          (qspi_io),
    .host_irq         (host_irq),
    .feed_rxc         (feed_rxc),
    .feed_rx_ctl      (2'b00),
    .feed_rxd         (8'h00),
    .feed_txc         (feed_txc),
    .feed_tx_ctl      (feed_tx_ctl),
    .feed_txd         (feed_txd),
    .feed_phy_reset_n (feed_phy_reset_n),
    .sub_rxc          (sub_rxc),
    .sub_rx_ctl       (8'h00),
    .sub_rxd          (32'h0),
    .sub_txc          (sub_txc),
    .sub_tx_ctl       (sub_tx_ctl),
    .sub_txd          (sub_txd),
    .sub_phy_reset_n  (sub_phy_reset_n),
    .mdc              (mdc),
    .mdio             (mdio)
  );

  // CONTROL OUTPUTS
  // qspi_io must float to the pull-up level with CS_N high, so an unknown enable shows as X.
  wire [31:0] control = {host_irq, feed_txc, feed_tx_ctl, feed_phy_reset_n, sub_txc, sub_tx_ctl,
                         sub_phy_reset_n, mdc, qspi_io, mdio};

  integer samples = 0;
  integer failures = 0;

  // PHY RESETS
  // Every PHY reset output must be low from the start until the power-on count and the PHY hold
  // have passed after host_reset_n rises, and high once the unit runs.
  localparam int POR_CYCLES = 1024;
  realtime host_release = 0.0;
  realtime hold_end = 1.0e12;
  integer  phy_failures = 0;

  always @(posedge host_reset_n) begin
    host_release = $realtime;
    hold_end     = host_release + 40.0 * (POR_CYCLES + 2 ** PHY_HOLD_LOG2);
  end

  task automatic check_held(input string when);
    if ($realtime < hold_end && (feed_phy_reset_n !== 2'b00 || sub_phy_reset_n !== 2'b00)) begin
      phy_failures++;
      if (phy_failures <= 20)
        $display("fourstate: PHY reset %s at %0d ns, before the hold ends at %0d ns: feed %b subscriber %b",
                 when, $time, hold_end, feed_phy_reset_n, sub_phy_reset_n);
    end
  endtask

  always @(feed_phy_reset_n or sub_phy_reset_n) if ($time > 0) check_held("changed");

  initial begin
    #1;
    forever begin
      check_held("sampled");
      #10;
    end
  end

  task automatic sample(input string phase);
    samples++;
    if ($isunknown(control) || qspi_io !== 4'b1111 || feed_phy_reset_n !== 2'b11 || sub_phy_reset_n !== 2'b11) begin
      failures++;
      if (failures <= 20)
        $display("fourstate: %s at %0d ns: irq %b txc %b/%b tx_ctl %b/%b phy_reset_n %b/%b mdc %b qspi_io %b mdio %b",
                 phase, $time, host_irq, feed_txc, sub_txc, feed_tx_ctl, sub_tx_ctl,
                 feed_phy_reset_n, sub_phy_reset_n, mdc, qspi_io, mdio);
    end
  endtask

  // SEQUENCE
  initial begin
    repeat (50) @(posedge ref_clk);
    host_reset_n = 1'b1;

    // Power-on count (41 us), lock qualification (10 us) and the reset synchronizers come first.
    repeat (8) begin
      #(10_000);
      $display("fourstate: %0d ns", $time);
    end
    repeat (1000) begin
      #(13.7);
      sample("idle");
    end

    if (phy_failures != 0)
      $display("fourstate: FAIL, %0d PHY reset samples not held before the hold ended", phy_failures);
    if (samples == 0) begin
      $display("fourstate: FAIL, no sample taken");
    end else if (failures != 0) begin
      $display("fourstate: FAIL, %0d of %0d samples with an unknown control output or a PHY held", failures,
               samples);
    end else if (phy_failures == 0) begin
      $display("fourstate: PASS, %0d samples of %0d control outputs known after reset, PHY resets held until %0d ns",
               samples, $bits(control), hold_end);
    end
    $finish;
  end

endmodule
