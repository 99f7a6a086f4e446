# CLOCKS
FREQUENCY PORT "clk" 125 MHZ;

# PINS, BANK 7
LOCATE COMP "clk" SITE "N6";
LOCATE COMP "rst" SITE "N5";
LOCATE COMP "start" SITE "M6";
IOBUF PORT "clk" IO_TYPE=LVCMOS25;
IOBUF PORT "rst" IO_TYPE=LVCMOS25;
IOBUF PORT "start" IO_TYPE=LVCMOS25;
