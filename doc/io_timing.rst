I/O timing budgets
==================

nextpnr does not time the paths from a pin to an I/O register, so the RGMII windows are set by hand. Feed receive data passes a DELAYG with a static tap count into an IDDRX1F clocked by the receive clock on a primary clock. Subscriber transmit data leaves through ODDRX1F on tx_clk, and TXC leaves through an ODDRX1F on tx_clk90, 90 degrees later. The QSPI and MDIO interfaces are slow enough to budget with the fabric delays from a routed run.

Every figure marked "assumed" below is not backed by a document or a tool and must be checked when a board exists.

Sources
-------

==========================================  =========================  ======================================
figure                                      value                      source
==========================================  =========================  ======================================
data to clock skew at the PHY, delay off    -0.5 to +0.5 ns            RGMII Version 2.0, Timing Specifics
                                                                       (TskewT)
setup and hold at a receiver, clock         1.0 ns minimum each        RGMII Version 2.0, Timing Specifics
already delayed                                                        (TsetupR, TholdR)
clock period and duty cycle at 1000 Mb/s    7.2 to 8.8 ns, 45 to 55 %  RGMII Version 2.0, Timing Specifics
IDDRX1F setup and hold at DI                0.353 ns, 0.215 ns         Project Trellis ECP5 timing database,
                                                                       speed grade 7, IOLOGIC IDDRX1F
ODDRX1F clock to output                     0.861 to 0.865 ns          same, IOLOGIC ODDRX1F
LVCMOS25 input, pad to fabric               0.857 to 0.940 ns          same, PIO LVCMOS25
LVCMOS25 output, fabric to pad              1.841 to 1.844 ns          same, PIO LVCMOS25
LVCMOS33 input, pad to fabric               0.956 to 1.055 ns          same, PIO LVCMOS33
LVCMOS33 output and enable, fabric to pad   1.903 to 2.783 ns          same, PIO LVCMOS33
DELAYG step                                 25 ps, 128 steps           assumed, nominal value used by
                                                                       open-source ECP5 RGMII designs, the
                                                                       data sheet value was not found
DELAYG variation over PVT                   +/- 25 %                   assumed
primary clock insertion, pin buffer to I/O  2.5 to 3.5 ns              assumed
register of the same bank
PLL output phase error, CLKOS to CLKOP      +/- 0.1 ns                 assumed
skew between two global clocks at one bank  +/- 0.2 ns                 assumed
skew between outputs of one bank            +/- 0.1 ns                 assumed
duty cycle error of tx_clk at the pins      +/- 0.1 ns                 assumed
board skew within an RGMII group            +/- 0.1 ns                 assumed, traces matched
board delay of a QSPI line                  0.5 ns                     assumed
==========================================  =========================  ======================================

RGMII receive on the feeds
--------------------------

The feed PHYs have their receive clock delay off (assumed PHY mode), so RXD and RX_CTL change within 0.5 ns of each RXC edge at the PHY. We chose this mode because the clock already arrives 2.5 to 3.5 ns late at the I/O registers through the primary clock network, which is most of the shift that RGMII needs. With the PHY delay on, the data would need about 3 ns of DELAYG, and the spread of that delay alone would use the window.

At the unit's pins the data changes within 0.6 ns of an RXC edge (PHY skew and board skew). The shortest half period is 3.6 ns, so the data is stable from 0.6 ns to 3.0 ns after each edge. The IDDRX1F needs 0.353 ns before its sampling point and 0.215 ns after it, so the sampling point S, measured from the RXC edge at the pins, must lie between 0.953 ns and 2.785 ns. That window is 1.832 ns wide.

S is the clock insertion delay minus the data delay. The input buffers of RXC and RXD are the same type and differ by at most 0.083 ns. The insertion delay spreads by 1.0 ns. With 45 taps the DELAYG adds 1.125 ns nominal, 0.844 to 1.406 ns over PVT.

=====================================  ==========  ==========
term                                   for min S   for max S
=====================================  ==========  ==========
clock insertion (assumed)              2.500       3.500
buffer mismatch                        -0.083      +0.083
DELAYG, 45 taps                        -1.406      -0.844
S                                      1.011       2.739
limit                                  >= 0.953    <= 2.785
margin                                 0.058       0.046
=====================================  ==========  ==========

The budget closes with 45 taps (FEED_RX_DELAY_TAPS = 45) and about 50 ps on each side. That margin is smaller than the uncertainty of the assumed figures, so this is the least certain timing of the unit. The tap count is a parameter of the top level, so it can be changed without touching pins. A board that shows FCS errors at a given tap count is set to the centre of the error-free range.

The subscriber receive pins carry link status only. It is taken from idle cycles in which both nibbles have been equal for two cycles, so the capture phase does not matter and those ports use 0 taps.

RGMII transmit on the subscribers
---------------------------------

The subscriber PHYs have their transmit clock delay off (assumed PHY mode), so the unit must put TXC in the middle of the data. Data and TXC leave through the same ODDRX1F and LVCMOS25 output, and TXC is launched from tx_clk90, one VCO cycle (2.0 ns) after the data.

================================================  =========
term                                              ns
================================================  =========
TXC edge after data change, nominal               2.000
PLL phase error (assumed)                         +/- 0.100
skew of the two global clocks (assumed)           +/- 0.200
ODDRX1F and output buffer mismatch                +/- 0.007
output skew within the bank (assumed)             +/- 0.100
board skew (assumed)                              +/- 0.100
setup at the PHY, 2.000 - 0.507                   1.493
hold at the PHY, 4.000 - 0.100 - 2.000 - 0.507    1.393
required                                          1.000
================================================  =========

The setup margin is 0.49 ns and the hold margin 0.39 ns. Feed TXC runs at 125 MHz with TX_CTL and TXD held low, so it has no window.

QSPI at 25 MHz
--------------

The BMC drives on the falling edge of SCLK and the unit samples on the rising edge, half a period (at least 18 ns) later. SCLK reaches the unit's registers through a primary clock (assumed 2.5 to 3.5 ns after its buffer). The fabric routes below are those of the pin-fit run, in which the first register sits in the fabric, and they must be taken again from the routed design.

====================================================  =========================================  =======
path                                                  terms                                      ns
====================================================  =========================================  =======
setup the unit needs at its pins                      1.055 + 3.49 route + 0.2 (assumed)         1.29
                                                      - (0.956 + 2.5)
hold the unit needs at its pins                       (1.055 + 3.5) - (0.956 + 0.5 route,        3.10
                                                      assumed)
falling SCLK to read data valid at the pins           1.055 + 3.5 + 0.46 clock to output         11.45
                                                      + 3.65 route + 2.783
falling SCLK to read data change at the pins          0.956 + 2.5 + 0.46 + 0.5 + 1.903           6.32
====================================================  =========================================  =======

The interface asks for 5 ns of setup and hold and promises read data within 12 ns, so the unit has 3.7 ns of setup margin, 1.9 ns of hold margin and 0.55 ns of margin on read data. At the BMC, read data arrives 13 ns after its own falling edge (12 ns plus 0.5 ns of board delay each way), so a BMC with up to 5 ns of input setup works at 25 MHz. Placing the read-data register in the I/O cell would remove the 3.65 ns route and is worth doing in the host bus RTL.

The read after the address has 8 dummy cycles, 320 ns. The request needs at most 30 ns to reach the core, a table read at most 80 ns (it waits for a cycle without a lookup), the acknowledge 10 ns, and two SCLK edges (80 ns) to be seen. That is 200 ns, which leaves 120 ns.

MDIO
----

MDC is a registered output at 2.38 MHz, 42 core cycles per period. The unit changes MDIO 210 ns after a rising MDC edge, which gives about 205 ns of setup and hold at the PHY against 10 ns each in IEEE 802.3 clause 22.3.4. A PHY drives read data within 300 ns of the rising MDC edge, and the unit samples it through two flops at the next rising edge, 420 ns later, so the margin is about 100 ns.

The MDC period is 42 core cycles, 420 ns, against the clause 22 minimum of 400 ns. A period of 40 cycles would be exactly the minimum and 40 ps short with the reference 100 ppm fast, so 42 cycles are used.

What was run
------------

- tests/cases/pins/pin_fit.py places and routes a stand-in netlist with every I/O primitive of the plan on its site, and it is the source of the QSPI fabric routes above.
- Nothing in this document is checked against silicon, and nextpnr does not check any of these windows. The receive window and its tap count are the first thing to confirm on a board.
