Pin and bank plan
=================

The unit uses 137 pins of the LFE5U-85F in the CABGA554 package. The PHYs run their I/O at 2.5 V and the host bridge at 3.3 V, so the two groups sit on different sides of the die: the feed PHYs on the left, the subscriber PHYs split between left and right, and the host bridge on top. The bottom banks are left to the configuration flash. constraints/mdf.lpf holds every site, I/O standard and clock frequency, and scripts/check_pins.py checks it against the package database and the top-level port list.

This plan is frozen. The board is laid out from it, so no pin, bank or side moves to help timing closure. A change would need a new board revision.

Banks
-----

=====  ======  =====  ============================================================  ====  =========
bank   side    VCCIO  contents                                                      used  available
=====  ======  =====  ============================================================  ====  =========
0      top     3.3 V  ref_clk                                                       1     32
1      top     3.3 V  QSPI, host_irq, host_reset_n                                  8     40
7      left    2.5 V  feed lines A and B, feed PHY resets, left MDC and MDIO,       29    32
                      PHY reset of ports 0 to 3
6      left    2.5 V  subscriber ports 0 to 3                                       48    48
2      right   2.5 V  subscriber ports 4 and 5, right MDC and MDIO, PHY reset of    27    32
                      ports 4 to 7
3      right   2.5 V  subscriber ports 6 and 7                                      24    48
4, 8   bottom         unused, configuration                                         0     27
=====  ======  =====  ============================================================  ====  =========

Bank 6 is full, so the reset of the left subscriber PHYs is placed in bank 7 on the same side and at the same voltage. The right side has 29 spare pins and bank 7 has three (C1, C2, C3).

Clock pins
----------

Every receive clock enters on a clock-capable pin of its own bank, so it reaches a primary clock without general routing.

=========================  ====  ====  =============
port                       bank  ball  pin function
=========================  ====  ====  =============
ref_clk                    0     A2    ULC_GPLL1T_IN
qspi_sclk                  1     D13   PCLKT1_0
feed_rxc[0] (line A)       7     N6    PCLKT7_0
feed_rxc[1] (line B)       7     K4    PCLKT7_1
sub_rxc[0]                 6     H2    PCLKT6_0
sub_rxc[1]                 6     H3    PCLKT6_1
sub_rxc[2]                 6     K2    GR_PCLK6_0
sub_rxc[3]                 6     K3    GR_PCLK6_1
sub_rxc[4]                 2     N21   PCLKT2_0
sub_rxc[5]                 2     K23   PCLKT2_1
sub_rxc[6]                 3     H25   PCLKT3_0
sub_rxc[7]                 3     H24   PCLKT3_1
=========================  ====  ====  =============

ref_clk feeds the upper-left PLL (EHXPLL_UL, site X1/Y4) through the PLL's reference input mux. A2 is not a primary clock pin, so the route depends on the loads of ref_clk.

- If ref_clk drives only the PLL, nextpnr routes it from the pad through REFCLK and PLLREFCS to CLKI with no fabric routing.
- If ref_clk also clocks fabric logic (the power-on counter and the link monitor), nextpnr promotes it to a global clock, the pad reaches its DCC through general routing, and CLKI is fed from that global through the same reference mux.

The second case is the one the unit uses. It adds fabric routing to the PLL reference, which costs a little input jitter but no phase budget, because nothing is timed from ref_clk to the PLL outputs. tests/cases/pins/pin_fit.py runs this case: a stand-in netlist with the top-level ports, the PLL, a DELAYG and IDDRX1F on every RGMII receive pin and an ODDRX1F on every transmit pin is placed and routed with this LPF. The run places the PLL at X1/Y4/EHXPLL_UL, all 137 I/O cells and 110 I/O registers on their sites, and uses 15 of the 16 global clocks.

The four right-side subscriber clocks use the PCLKT pins of banks 2 and 3. On the left, bank 6 has only two PCLKT pins, so ports 2 and 3 use its two GR_PCLK pins. The subscriber receive clocks carry link status only, so their small extra insertion delay does not matter.

Pin order
---------

Each RGMII port keeps its six receive and six transmit pins in one bank. In every bank the receive groups sit next to their clock pins, and the transmit groups follow in port order further along the edge. We placed them this way because receive capture has the smallest timing window, and a short distance between RXD and RXC on the die keeps their skew small. Within a group the order is clock, control, then data bits 0 to 3, so the board can route each group as a bus with its clock beside it.

The management pins are placed at the far end of bank 7 and bank 2 from the receive groups, next to the PHY resets. The reference clock takes the only pin that reaches the PLL directly. The QSPI pins sit in bank 1 around PCLKT1_0, in the order SCLK, CS_N, then IO0 to IO3.

Pull-ups
--------

qspi_cs_n and host_reset_n have the internal pull-up, so the slave stays deselected and the unit runs while the BMC is not driving them. The two MDIO pins also have the internal pull-up, and the board must still add the external pull-up that the PHYs need. RGMII outputs use SLEWRATE=FAST, as assumed in the I/O timing budget.

Checks
------

scripts/check_pins.py exits non-zero on any of these faults, and on any line or file it cannot read:

- a site that is not a ball of CABGA554, or a site used twice
- a port bit outside its planned bank, or two I/O voltages in one bank or on one side
- a bank VCCIO other than the one in the table above
- a receive clock, ref_clk or qspi_sclk off its planned clock pin
- an RGMII port that spans two banks
- a top-level port bit without LOCATE or IO_TYPE, or a constraint on a name that is not a port bit
- a clock input without a FREQUENCY, or with a frequency other than 25 MHz (ref_clk, qspi_sclk) or 125 MHz (receive clocks).

tests/cases/pins/run_cases.py shows that the real LPF passes and that each of the bad cases in that folder is rejected for its own rule.
