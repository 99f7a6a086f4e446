# CLOCKS
FREQUENCY PORT "ref_clk" 25 MHZ;
FREQUENCY PORT "qspi_sclk" 25 MHZ;
FREQUENCY PORT "feed_rxc[0]" 125 MHZ;
FREQUENCY PORT "feed_rxc[1]" 125 MHZ;
FREQUENCY PORT "sub_rxc[0]" 125 MHZ;
FREQUENCY PORT "sub_rxc[1]" 125 MHZ;
FREQUENCY PORT "sub_rxc[2]" 125 MHZ;
FREQUENCY PORT "sub_rxc[3]" 125 MHZ;
FREQUENCY PORT "sub_rxc[4]" 125 MHZ;
FREQUENCY PORT "sub_rxc[5]" 125 MHZ;
FREQUENCY PORT "sub_rxc[6]" 125 MHZ;
FREQUENCY PORT "sub_rxc[7]" 125 MHZ;

# REFERENCE CLOCK, BANK 0
LOCATE COMP "ref_clk" SITE "A2";
IOBUF PORT "ref_clk" IO_TYPE=LVCMOS33;

# HOST QSPI AND CONTROL, BANK 1
LOCATE COMP "qspi_sclk" SITE "D13";
LOCATE COMP "qspi_cs_n" SITE "D14";
LOCATE COMP "qspi_io[0]" SITE "B13";
LOCATE COMP "qspi_io[1]" SITE "B14";
LOCATE COMP "qspi_io[2]" SITE "A14";
LOCATE COMP "qspi_io[3]" SITE "A15";
LOCATE COMP "host_irq" SITE "D16";
LOCATE COMP "host_reset_n" SITE "E16";
IOBUF PORT "qspi_sclk" IO_TYPE=LVCMOS33;
# Pull chip select and reset up so the unit stays deselected and running while the BMC boots.
IOBUF PORT "qspi_cs_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "host_reset_n" IO_TYPE=LVCMOS33 PULLMODE=UP;
IOBUF PORT "qspi_io[0]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[1]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[2]" IO_TYPE=LVCMOS33;
IOBUF PORT "qspi_io[3]" IO_TYPE=LVCMOS33;
IOBUF PORT "host_irq" IO_TYPE=LVCMOS33;

# FEED LINE A, BANK 7
LOCATE COMP "feed_rxc[0]" SITE "N6";
LOCATE COMP "feed_rx_ctl[0]" SITE "N5";
LOCATE COMP "feed_rxd[0]" SITE "M6";
LOCATE COMP "feed_rxd[1]" SITE "M4";
LOCATE COMP "feed_rxd[2]" SITE "K5";
LOCATE COMP "feed_rxd[3]" SITE "J4";
LOCATE COMP "feed_txc[0]" SITE "F5";
LOCATE COMP "feed_tx_ctl[0]" SITE "F4";
LOCATE COMP "feed_txd[0]" SITE "H5";
LOCATE COMP "feed_txd[1]" SITE "H6";
LOCATE COMP "feed_txd[2]" SITE "E4";
LOCATE COMP "feed_txd[3]" SITE "F3";
IOBUF PORT "feed_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# FEED LINE B, BANK 7
LOCATE COMP "feed_rxc[1]" SITE "K4";
LOCATE COMP "feed_rx_ctl[1]" SITE "L4";
LOCATE COMP "feed_rxd[4]" SITE "J6";
LOCATE COMP "feed_rxd[5]" SITE "K6";
LOCATE COMP "feed_rxd[6]" SITE "H4";
LOCATE COMP "feed_rxd[7]" SITE "L5";
LOCATE COMP "feed_txc[1]" SITE "F2";
LOCATE COMP "feed_tx_ctl[1]" SITE "F1";
LOCATE COMP "feed_txd[4]" SITE "D2";
LOCATE COMP "feed_txd[5]" SITE "E1";
LOCATE COMP "feed_txd[6]" SITE "E3";
LOCATE COMP "feed_txd[7]" SITE "D1";
IOBUF PORT "feed_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "feed_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# FEED PHY RESETS AND LEFT MANAGEMENT, BANK 7
LOCATE COMP "feed_phy_reset_n[0]" SITE "D4";
LOCATE COMP "feed_phy_reset_n[1]" SITE "D3";
LOCATE COMP "mdc[0]" SITE "B1";
LOCATE COMP "mdio[0]" SITE "B3";
LOCATE COMP "sub_phy_reset_n[0]" SITE "C4";
IOBUF PORT "feed_phy_reset_n[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "feed_phy_reset_n[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio[0]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "sub_phy_reset_n[0]" IO_TYPE=LVCMOS25;

# SUBSCRIBER PORT 0, BANK 6
LOCATE COMP "sub_rxc[0]" SITE "H2";
LOCATE COMP "sub_rx_ctl[0]" SITE "H1";
LOCATE COMP "sub_rxd[0]" SITE "L2";
LOCATE COMP "sub_rxd[1]" SITE "M1";
LOCATE COMP "sub_rxd[2]" SITE "K1";
LOCATE COMP "sub_rxd[3]" SITE "L1";
LOCATE COMP "sub_txc[0]" SITE "V4";
LOCATE COMP "sub_tx_ctl[0]" SITE "U5";
LOCATE COMP "sub_txd[0]" SITE "U6";
LOCATE COMP "sub_txd[1]" SITE "U4";
LOCATE COMP "sub_txd[2]" SITE "W4";
LOCATE COMP "sub_txd[3]" SITE "V6";
IOBUF PORT "sub_rxc[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[0]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 1, BANK 6
LOCATE COMP "sub_rxc[1]" SITE "H3";
LOCATE COMP "sub_rx_ctl[1]" SITE "J3";
LOCATE COMP "sub_rxd[4]" SITE "N1";
LOCATE COMP "sub_rxd[5]" SITE "N2";
LOCATE COMP "sub_rxd[6]" SITE "N3";
LOCATE COMP "sub_rxd[7]" SITE "M3";
LOCATE COMP "sub_txc[1]" SITE "W5";
LOCATE COMP "sub_tx_ctl[1]" SITE "W6";
LOCATE COMP "sub_txd[4]" SITE "T3";
LOCATE COMP "sub_txd[5]" SITE "U3";
LOCATE COMP "sub_txd[6]" SITE "R3";
LOCATE COMP "sub_txd[7]" SITE "P3";
IOBUF PORT "sub_rxc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[1]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 2, BANK 6
LOCATE COMP "sub_rxc[2]" SITE "K2";
LOCATE COMP "sub_rx_ctl[2]" SITE "J1";
LOCATE COMP "sub_rxd[8]" SITE "P4";
LOCATE COMP "sub_rxd[9]" SITE "P5";
LOCATE COMP "sub_rxd[10]" SITE "P6";
LOCATE COMP "sub_rxd[11]" SITE "N4";
LOCATE COMP "sub_txc[2]" SITE "P2";
LOCATE COMP "sub_tx_ctl[2]" SITE "P1";
LOCATE COMP "sub_txd[8]" SITE "T2";
LOCATE COMP "sub_txd[9]" SITE "R1";
LOCATE COMP "sub_txd[10]" SITE "V1";
LOCATE COMP "sub_txd[11]" SITE "U2";
IOBUF PORT "sub_rxc[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[8]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[9]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[10]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[11]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[2]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[8]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[9]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[10]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[11]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 3, BANK 6
LOCATE COMP "sub_rxc[3]" SITE "K3";
LOCATE COMP "sub_rx_ctl[3]" SITE "L3";
LOCATE COMP "sub_rxd[12]" SITE "R4";
LOCATE COMP "sub_rxd[13]" SITE "T5";
LOCATE COMP "sub_rxd[14]" SITE "R6";
LOCATE COMP "sub_rxd[15]" SITE "T4";
LOCATE COMP "sub_txc[3]" SITE "U1";
LOCATE COMP "sub_tx_ctl[3]" SITE "T1";
LOCATE COMP "sub_txd[12]" SITE "V3";
LOCATE COMP "sub_txd[13]" SITE "W1";
LOCATE COMP "sub_txd[14]" SITE "W2";
LOCATE COMP "sub_txd[15]" SITE "W3";
IOBUF PORT "sub_rxc[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[3]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[12]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[13]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[14]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[15]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[3]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[12]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[13]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[14]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[15]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 4, BANK 2
LOCATE COMP "sub_rxc[4]" SITE "N21";
LOCATE COMP "sub_rx_ctl[4]" SITE "N22";
LOCATE COMP "sub_rxd[16]" SITE "M21";
LOCATE COMP "sub_rxd[17]" SITE "M23";
LOCATE COMP "sub_rxd[18]" SITE "K22";
LOCATE COMP "sub_rxd[19]" SITE "J23";
LOCATE COMP "sub_txc[4]" SITE "F22";
LOCATE COMP "sub_tx_ctl[4]" SITE "F23";
LOCATE COMP "sub_txd[16]" SITE "H22";
LOCATE COMP "sub_txd[17]" SITE "H21";
LOCATE COMP "sub_txd[18]" SITE "E23";
LOCATE COMP "sub_txd[19]" SITE "F24";
IOBUF PORT "sub_rxc[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[4]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[16]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[17]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[18]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[19]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[4]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[16]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[17]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[18]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[19]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 5, BANK 2
LOCATE COMP "sub_rxc[5]" SITE "K23";
LOCATE COMP "sub_rx_ctl[5]" SITE "L23";
LOCATE COMP "sub_rxd[20]" SITE "J21";
LOCATE COMP "sub_rxd[21]" SITE "K21";
LOCATE COMP "sub_rxd[22]" SITE "H23";
LOCATE COMP "sub_rxd[23]" SITE "L22";
LOCATE COMP "sub_txc[5]" SITE "F25";
LOCATE COMP "sub_tx_ctl[5]" SITE "F26";
LOCATE COMP "sub_txd[20]" SITE "D25";
LOCATE COMP "sub_txd[21]" SITE "E26";
LOCATE COMP "sub_txd[22]" SITE "E24";
LOCATE COMP "sub_txd[23]" SITE "D26";
IOBUF PORT "sub_rxc[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[5]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[20]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[21]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[22]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[23]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[5]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[20]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[21]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[22]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[23]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# RIGHT MANAGEMENT, BANK 2
LOCATE COMP "mdc[1]" SITE "D23";
LOCATE COMP "mdio[1]" SITE "D24";
LOCATE COMP "sub_phy_reset_n[1]" SITE "B26";
IOBUF PORT "mdc[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "mdio[1]" IO_TYPE=LVCMOS25 PULLMODE=UP;
IOBUF PORT "sub_phy_reset_n[1]" IO_TYPE=LVCMOS25;

# SUBSCRIBER PORT 6, BANK 3
LOCATE COMP "sub_rxc[6]" SITE "H25";
LOCATE COMP "sub_rx_ctl[6]" SITE "H26";
LOCATE COMP "sub_rxd[24]" SITE "K25";
LOCATE COMP "sub_rxd[25]" SITE "J26";
LOCATE COMP "sub_rxd[26]" SITE "K24";
LOCATE COMP "sub_rxd[27]" SITE "L24";
LOCATE COMP "sub_txc[6]" SITE "N26";
LOCATE COMP "sub_tx_ctl[6]" SITE "N25";
LOCATE COMP "sub_txd[24]" SITE "N24";
LOCATE COMP "sub_txd[25]" SITE "M24";
LOCATE COMP "sub_txd[26]" SITE "P23";
LOCATE COMP "sub_txd[27]" SITE "P22";
IOBUF PORT "sub_rxc[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[6]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[24]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[25]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[26]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[27]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[6]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[24]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[25]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[26]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[27]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;

# SUBSCRIBER PORT 7, BANK 3
LOCATE COMP "sub_rxc[7]" SITE "H24";
LOCATE COMP "sub_rx_ctl[7]" SITE "J24";
LOCATE COMP "sub_rxd[28]" SITE "L25";
LOCATE COMP "sub_rxd[29]" SITE "M26";
LOCATE COMP "sub_rxd[30]" SITE "K26";
LOCATE COMP "sub_rxd[31]" SITE "L26";
LOCATE COMP "sub_txc[7]" SITE "P21";
LOCATE COMP "sub_tx_ctl[7]" SITE "N23";
LOCATE COMP "sub_txd[28]" SITE "R23";
LOCATE COMP "sub_txd[29]" SITE "T22";
LOCATE COMP "sub_txd[30]" SITE "R21";
LOCATE COMP "sub_txd[31]" SITE "T23";
IOBUF PORT "sub_rxc[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rx_ctl[7]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[28]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[29]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[30]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_rxd[31]" IO_TYPE=LVCMOS25;
IOBUF PORT "sub_txc[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_tx_ctl[7]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[28]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[29]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[30]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
IOBUF PORT "sub_txd[31]" IO_TYPE=LVCMOS25 SLEWRATE=FAST;
