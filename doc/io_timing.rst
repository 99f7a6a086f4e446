I/O timing budgets
==================

nextpnr does not time the paths from a pin to an I/O register, so the RGMII windows are set by hand. Feed receive data passes a DELAYF into an IDDRX1F clocked by the receive clock on a primary clock, and the host sets the DELAYF tap count of each line through FEED_RX_DELAY. Subscriber transmit data leaves through ODDRX1F on tx_clk, and TXC leaves through an ODDRX1F on tx_clk90, 90 degrees later. The QSPI read data and its output enable leave from registers in the I/O cell, and the QSPI and MDIO interfaces are slow enough to budget with the fabric routes of a routed run.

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
I/O output register clock to output         1.109 ns                   same, IOLOGIC OREG
LVCMOS25 input, pad to fabric               0.857 to 0.940 ns          same, PIO LVCMOS25
LVCMOS25 output, fabric to pad              1.841 to 1.844 ns          same, PIO LVCMOS25
LVCMOS33 input, pad to fabric               0.956 to 1.055 ns          same, PIO LVCMOS33
LVCMOS33 output, fabric to pad              1.903 to 2.433 ns          same, PIO LVCMOS33
LVCMOS33 output enable, fabric to pad       2.158 to 2.783 ns          same, PIO LVCMOS33
fabric flip-flop clock to output, LUT       0.46 ns, 0.21 to 0.40 ns   nextpnr-ecp5 0.11.1 critical path
                                                                       report
pin to clock buffer, PCLKT pins             0.25 ns                    routed, see Routed figures
DELAYF step                                 25 ps, 128 steps           assumed, nominal value used by
                                                                       open-source ECP5 RGMII designs, the
                                                                       data sheet value was not found
DELAYF variation over PVT                   +/- 25 %                   assumed
primary clock insertion, pin buffer to I/O  2.5 to 3.5 ns              assumed, nextpnr gives the global
register of the same bank                                              network no delay
PLL output phase error, CLKOS to CLKOP      +/- 0.1 ns                 assumed
skew between two global clocks at one bank  +/- 0.2 ns                 assumed, nextpnr gives none
skew between outputs of one bank            +/- 0.1 ns                 assumed
duty cycle error of tx_clk at the pins      +/- 0.1 ns                 assumed
board skew within an RGMII group            +/- 0.1 ns                 assumed, traces matched
board delay of a QSPI line                  0.5 ns                     assumed
==========================================  =========================  ======================================

Routed figures
--------------

scripts/io_figures.py reads a run's report.json, written with --detailed-timing-report, and its routed.json. It prints the route from each clock source to the I/O cells it clocks and the QSPI fabric routes, and it fails if the report has no detailed section or an expected net is missing. nextpnr leaves clock nets out of the detailed report, so the script loads routed.json into nextpnr again to read them.

The figures below come from three runs with seed 4 and --detailed-timing-report. Run fa74481-s4 is seed 4 of the release run of commit fa74481 and gives the figures of this design. Run detail7c placed and routed the committed netlist of commit 7c5f27b, which still has the fixed DELAYG and the QSPI read register in the fabric. Run fce9e01-s4 placed and routed commit fce9e01, with DELAYF and the QSPI read register in the I/O cell, but with the enable register in the fabric and before the QSPI address change described below. These two are kept to show what the I/O cell registers gained.

=========================================================  ==============  ==============  ==============  ===============================
figure, ns                                                 detail7c        fce9e01-s4      fa74481-s4      note
=========================================================  ==============  ==============  ==============  ===============================
feed_rxc pin to its clock buffer                           0.250           0.250           0.250           PCLKT7_0 and PCLKT7_1
clock buffer to the 10 feed IDDRX1F cells                  0.000           0.000           0.000           global network
sub_rxc pins 2 and 3 (GR_PCLK6_0, GR_PCLK6_1) to buffer    1.166           1.166           1.166           the other six 0.250
PLL CLKOP and CLKOS to their clock buffers                 0.150 each      0.150 each      0.150 each
clock buffers to the ODDRX1F cells                         0.000           0.000           0.000           tx_clk and tx_clk90 alike, 60
                                                                                                           cells in fa74481-s4
qspi_sclk pin to its clock buffer                          0.250           0.250           0.250
qspi_sclk clock buffer to its registers                    0.000           0.000           0.000           167, 163 and 165 in fabric,
                                                                                                           and the 4 I/O cells in
                                                                                                           fce9e01-s4 and fa74481-s4
QSPI pad to a rising-edge register, worst arrival          8.083           6.946           4.119           LUTs and carry included, from
                                                                                                           qspi_io[2] through three LUTs
                                                                                                           to held_addr in fa74481-s4
QSPI data pad to a register, shortest sum of routes        2.874           1.652           2.180
read data register in fabric to the pad, arrival           3.394 to 4.087  none            none            clock to output included
output enable register in fabric to the pad, arrival       5.176 to 5.428  3.724 to 4.529  none            from the falling SCLK edge
qspi_cs_n pad to the output enable of the pad, arrival     6.299 to 6.551  3.894 to 4.699  4.296 to 4.570  release at CS_N high, to the
                                                                                                           LSR of the I/O cells in
                                                                                                           fa74481-s4
=========================================================  ==============  ==============  ==============  ===============================

The commands were ``scripts/io_figures.py build/pnr/seed4`` on the build folder of the release run, ``scripts/io_figures.py /var/cache/bandsaw-mdf/detail7c`` and the same on the folder of run fce9e01-s4, where each run keeps its report.json and routed.json. The run fce9e01-s4 misses core_clk (94.41 MHz against 100), and its I/O figures are unaffected by that. The clock figures of fa74481-s4 are the same as those of the release 1.0, 1.2, 1.3, 1.4 and 1.5 runs.

nextpnr models the global clock network with no delay, so the routed clock figures hold only the route from the pin or PLL output into its clock buffer. Every I/O cell of a clock gets the same figure, and tx_clk and tx_clk90 arrive with no skew between them. The clock insertion and the skew between two global clocks therefore stay assumed.

RGMII receive on the feeds
--------------------------

The feed PHYs have their receive clock delay off (assumed PHY mode), so RXD and RX_CTL change within 0.5 ns of each RXC edge at the PHY. We chose this mode because the clock already arrives 2.5 to 3.5 ns late at the I/O registers through the primary clock network, which is most of the shift that RGMII needs. With the PHY delay on, the data would need about 3 ns of delay, and the spread of that delay alone would use the window.

At the unit's pins the data changes within 0.6 ns of an RXC edge (PHY skew and board skew). The shortest half period is 3.6 ns, so the data is stable from 0.6 ns to 3.0 ns after each edge. The IDDRX1F needs 0.353 ns before its sampling point and 0.215 ns after it, so the sampling point S, measured from the RXC edge at the pins, must lie between 0.953 ns and 2.785 ns. That window is 1.832 ns wide.

S is the clock insertion delay minus the data delay. The input buffers of RXC and RXD are the same type and differ by at most 0.083 ns. The insertion delay spreads by 1.0 ns. With the reset count of 45 taps the DELAYF adds 1.125 ns nominal, 0.844 to 1.406 ns over PVT.

=====================================  ==========  ==========
term                                   for min S   for max S
=====================================  ==========  ==========
clock insertion (assumed)              2.500       3.500
buffer mismatch                        -0.083      +0.083
DELAYF, 45 taps                        -1.406      -0.844
S                                      1.011       2.739
limit                                  >= 0.953    <= 2.785
margin                                 0.058       0.046
=====================================  ==========  ==========

The budget closes at the reset count of 45 taps (FEED_RX_DELAY_TAPS in the top level, and the reset value of FEED_RX_DELAY) with about 50 ps on each side. That margin is smaller than the uncertainty of the assumed figures, so this is the least certain timing of the unit.

The host can move the taps of each line while traffic runs (FEED_RX_DELAY in the interface). The 128 taps span 3.2 ns nominal, so for any clock insertion between 0.95 and 5.96 ns some tap count puts S inside the window. On a board the BMC sweeps the count of one line while the other line carries the traffic, reads RX_FCS_ERRORS at each count, and sets the middle of the error-free range. That range already contains the board's real insertion delay, PHY skew and tap size, so after centring only their drift with temperature and voltage is left, which is not known yet.

A DELAYF counts its taps in the cell, and its count after configuration is not documented, so the controller holds LOADN low in reset to load DEL_VALUE (45) and then counts every step it makes. DIRECTION 1 lowers the delay and each falling edge of MOVE makes one step. We take both from public descriptions of the cell, not from a vendor document we could read, and neither is confirmed on a board. If either is wrong, the count the controller keeps drifts from the cell's own, and the sweep from the BMC shows it. A step moves the sampling point by one tap while data arrives, which can corrupt the frame on the wire, and the interface describes how such a frame is counted.

The subscriber receive pins carry link status only. It is taken from idle cycles in which both nibbles have been equal for two cycles, so the capture phase does not matter and those ports keep a fixed DELAYG at 0 taps.

RGMII transmit on the subscribers
---------------------------------

The subscriber PHYs have their transmit clock delay off (assumed PHY mode), so the unit must put TXC in the middle of the data. Data and TXC leave through the same ODDRX1F and LVCMOS25 output, and TXC is launched from tx_clk90. The PLL places tx_clk90 one VCO cycle (2.0 ns) after tx_clk, which follows from the settings CLKOP_CPHASE 3 and CLKOS_CPHASE 4 at equal dividers, as the clock and reset plan derives.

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

The BMC drives on the falling edge of SCLK and the unit samples on the rising edge, half a period (at least 18 ns) later. The read data register and the output enable register sit in the I/O cell of each qspi_io pin and are clocked on the falling edge. The enable register drives the T input of an instantiated BBPD buffer, high to release, and nextpnr packs it as the tristate register (TSREG) of the I/O cell. An inferred buffer would put an inverter between the register and T, which keeps the register in the fabric. The input registers are in the fabric. SCLK reaches every register through a primary clock, assumed 2.5 to 3.5 ns after its input buffer.

The tristate register's clock to output is 0.898 ns (Project Trellis ECP5 timing database, speed grade 7, IOLOGIC TSREG). CS_N high releases the pins through the asynchronous set of the same register, and the database gives no delay from its LSR input to its output. That term is written as t_set below and stays open.

The fabric figures come from two seed 1 runs with --detailed-timing-report, read by scripts/io_figures.py. Run 764bde3-s1 placed and routed the design at commit 764bde3, with the enable register in the fabric. Run 7469334-s1 placed and routed commit 7469334, which has the enable register in the I/O cell. Outside the QSPI logic the two commits differ only in the receive MAC.

=======================================================  =============================================  ==========  =============
path, ns                                                 terms                                          764bde3-s1  7469334-s1
=======================================================  =============================================  ==========  =============
setup the unit needs at its pins                         1.055 + pad path - (0.956 + 2.5)               2.721       2.481
hold the unit needs at its pins                          (1.055 + 3.5) - (0.956 + pad route)            1.134       1.879
falling SCLK to read data valid at the pins              1.055 + 3.5 + 1.109 + 2.433                    8.097       8.097
falling SCLK to read data change at the pins             0.956 + 2.5 + 1.109 + 1.903                    6.468       6.468
falling SCLK to the first nibble driven, fabric enable   1.055 + 3.5 + enable path + 2.783              12.792
falling SCLK to the first nibble driven, I/O enable      1.055 + 3.5 + 0.898 + 0.050 + 2.783                        8.286
CS_N high to qspi_io released, fabric enable             1.055 + release path + 2.783                   8.486
CS_N high to qspi_io released, I/O enable                1.055 + path to LSR + t_set + 0.050 + 2.783                8.087 + t_set
=======================================================  =============================================  ==========  =============

The interface asks for 5 ns of setup and hold and promises read data within 12 ns of the falling edge, a change no sooner than 2 ns after it, and release within 12 ns of CS_N high.

- With the enable in the I/O cell, the first nibble of a read is driven 8.29 ns after the falling edge, which leaves 3.71 ns of margin. The register and the enable buffer are fixed cells of the pin, and the route between them is a wire of the I/O tile (0.050 ns in run 7469334-s1), so the figure no longer depends on placement. nextpnr does not time this path, and the figure is the sum of the database values and that wire. The read data rows leave out the same kind of wire from the data register, which io_figures.py does not print.
- With the enable in the fabric, the first nibble took 12.79 ns in run 764bde3-s1 (5.454 ns from the SCLK edge to the T pin of qspi_io[3]), 0.79 ns late. The earlier runs gave 12.77 ns (detail7c) and 11.87 ns (fce9e01-s4).
- Only the fabric path into the register's D input (TSDATA0) still depends on placement. It starts at the rising edge and arrives after at most 4.36 ns in run 7469334-s1, against a capture half a period later, and nextpnr times it like any register input.
- CS_N reaches the LSR of the I/O cells through one LUT (the OR with sys_rst that forms transfer_rst) after at most 4.199 ns in run 7469334-s1. Release stays within 12 ns if t_set is at most 3.91 ns. t_set is assumed to be close to the register's own clock to output (0.898 ns), but no database or data sheet value was found, and the release time must be measured on a board. With the fabric enable the release took 8.49 ns in run 764bde3-s1.
- Read data from the I/O register is valid after 8.10 ns, which leaves 3.90 ns of margin. With the register in the fabric (run detail7c) it was 11.08 ns and 0.92 ns of margin.
- The setup the unit needs is 2.72 and 2.48 ns in the two runs, at least 2.28 ns inside the interface. In both, the longest path runs from qspi_cs_n through transfer_rst to the reset of a rising-edge register, and no path from qspi_io through the address adder is longer. Hold keeps at least 3.87 ns of margin and read data change 4.47 ns.

The release figures come from seed 4 of the release run of commit fa74481 (run fa74481-s4), read the same way.

- The longest path from a QSPI pad to a rising-edge register runs from qspi_cs_n through transfer_rst to the reset of a register in the fabric. It arrives after 4.075 ns in the run's detailed report, and nextpnr adds 0.356 ns of setup at the reset input, so the path counts 4.431 ns. The longest data path runs from qspi_io[2] through three LUTs into the address register (held_addr) and arrives after 4.119 ns, 2.752 ns of it the route from the pad to the first LUT. nextpnr adds no setup at a data input, so this path counts less than the reset path although it arrives later.
- The shortest pad route is 2.180 ns (qspi_io[1]), so the unit needs 2.03 ns of setup and 1.42 ns of hold, 2.97 and 3.58 ns inside the interface.
- CS_N reaches the LSR of the I/O cells after 4.296 to 4.570 ns (2.458 + 0.208 + 1.904 ns for qspi_io[3]), so the release stays within 12 ns if t_set is at most 3.54 ns. t_set is still not known, so this budget stays open.
- io_figures.py prints 4.226 to 4.581 ns for the same LSR inputs, because its row takes the widest arrival over every launching clock. Both ends of that range come from the path from sys_rst, which leaves a ref_clk register (0.46 + 2.009 + 0.208 + 1.904 ns for qspi_io[3]) and does not follow CS_N, so it is left out of the release budget. In this run it ends 0.011 ns after the CS_N path.
- nextpnr times the LSR inputs of the I/O cells against the rising edge with 0.1 ns of setup, which puts the CS_N path to qspi_io[3] at 4.670 ns. This is nextpnr's worst timed path between the QSPI pads and qspi_sclk. That register is clocked on the falling edge and its set is the release budgeted above. Counted as a rising-edge capture it would need 2.27 ns of setup, still 2.73 ns inside the interface.
- The fabric paths into the D inputs of the enable and read data registers arrive after at most 5.658 and 3.137 ns, against a capture half a period later. The first nibble (8.29 ns) and read data (8.10 ns) come from the I/O cells and do not depend on the run.

Against release 1.5, read the same way from seed 4 of the release run of commit 9a551e2, the longest pad path is 1.27 ns shorter. The unit therefore needs 2.03 ns of setup, which leaves 2.97 ns inside the interface against 1.70 ns before, while hold loses 0.18 ns. CS_N reaches the LSR 0.98 ns earlier, so the largest t_set for release within 12 ns rises from 2.56 to 3.54 ns. That is nearly four times the register's clock to output (0.898 ns), which t_set is assumed to be close to, but the release budget cannot close until t_set is measured.

======================================================  ====================  ==========
figure, ns                                              release 1.5, 9a551e2  fa74481-s4
======================================================  ====================  ==========
longest pad path to a rising-edge register, with setup  5.697                 4.431
shortest pad route                                      2.356                 2.180
setup needed at the pins                                3.30                  2.03
hold needed at the pins                                 1.24                  1.42
CS_N pad to the LSR of the I/O cells                    5.553                 4.570
largest t_set for release within 12 ns                  2.56                  3.54
enable register D input, arrival                        4.734                 5.658
read data register D input, arrival                     3.353                 3.137
======================================================  ====================  ==========

Both columns take the LSR arrival from CS_N alone and count the setup at the end of the longest pad path. In release 1.5 that path was the one from qspi_io[2] into held_addr, which ends at a data input with no setup, and in fa74481-s4 it is the one from qspi_cs_n to a register reset.

At the BMC, read data from the I/O register arrives 9.1 ns after its own falling edge (8.1 ns plus 0.5 ns of board delay each way), and the first nibble arrives after 9.29 ns. A BMC with up to 8.71 ns of input setup therefore reads every nibble at 25 MHz, at the shortest high time of 18 ns.

The read after the address has 8 dummy cycles, 320 ns. The request needs at most 30 ns to reach the core, a table read at most 80 ns (it waits for a cycle without a lookup), the acknowledge 10 ns, and two SCLK edges (80 ns) to be seen. That is 200 ns, which leaves 120 ns.

MDIO
----

MDC is a registered output at 2.38 MHz, 42 core cycles per period. The unit changes MDIO 210 ns after a rising MDC edge, which gives about 205 ns of setup and hold at the PHY against 10 ns each in IEEE 802.3 clause 22.3.4. A PHY drives read data within 300 ns of the rising MDC edge, and the unit samples it through two flops at the next rising edge, 420 ns later, so the margin is about 100 ns.

The MDC period is 42 core cycles, 420 ns, against the clause 22 minimum of 400 ns. A period of 40 cycles would be exactly the minimum and 40 ps short with the reference 100 ppm fast, so 42 cycles are used.

What was run
------------

- scripts/io_figures.py on run detail7c (commit 7c5f27b's netlist, seed 4) and on run fce9e01-s4 (this design at commit fce9e01, seed 4), which give the detail7c and fce9e01-s4 columns of the routed figures.
- scripts/io_figures.py on run 764bde3-s1 (commit 764bde3, seed 1, enable register in the fabric) and on run 7469334-s1 (commit 7469334, seed 1, enable register in the I/O cell), which give the QSPI figures. Both routed the QSPI address change. Run 7469334-s1 misses core_clk (95.52 MHz against 100) and run 764bde3-s1 meets it (102.93 MHz). The QSPI figures do not depend on that.
- scripts/io_figures.py on seed 4 of the release run of commit fa74481, which gives the fa74481-s4 column and the release figures of the QSPI section. The arrivals into the fabric registers and the split of the LSR arrivals by launching clock were read from the run's report.json (detailed net timings and critical paths). A one-off walk of the routed netlist from the five QSPI pads (183 register inputs, 0.208 ns for each LUT as in the critical paths) found no longer pad path to a fabric register than the 4.431 ns from qspi_cs_n with its setup and the 4.119 ns from qspi_io[2], and it gave nextpnr's 4.570 ns to the LSR. Every clock of seed 4 met its constraint in the report, core_clk at 100.29 MHz. The I/O figures were read from seed 4 only.
- scripts/io_figures.py and the same walk on seed 4 of the release run of commit 9a551e2 (release 1.5), which give the release 1.5 figures that the QSPI section compares with.
- make pack on this design, in which nextpnr packs the ten feed DELAYF cells, the four QSPI read data registers and the four QSPI enable registers into their I/O cells. The packed netlist shows TSREG.OUTREGMODE FF and TRIMUX_TSREG IOLTO on each qspi_io pin.
- Nothing in this document is checked against silicon, and nextpnr does not check any of these windows. The receive window and its tap count are the first thing to confirm on a board.
