FREQUENCY PORT "rxc" 166 MHZ;
FREQUENCY PORT "clk" 133 MHZ;

LOCATE COMP "rxc" SITE "N6";
LOCATE COMP "rx_ctl" SITE "N5";
LOCATE COMP "rxd[0]" SITE "M6";
LOCATE COMP "rxd[1]" SITE "M4";
LOCATE COMP "rxd[2]" SITE "K5";
LOCATE COMP "rxd[3]" SITE "J4";
IOBUF PORT "rxc" IO_TYPE=LVCMOS25;
IOBUF PORT "rx_ctl" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[0]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[1]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[2]" IO_TYPE=LVCMOS25;
IOBUF PORT "rxd[3]" IO_TYPE=LVCMOS25;
