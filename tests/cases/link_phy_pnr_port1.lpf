# CLOCKS
LOCATE COMP "clk_reference" SITE "W2";
IOBUF PORT "clk_reference" IO_TYPE=LVCMOS33;
FREQUENCY PORT "clk_reference" 25 MHz;
LOCATE COMP "rx_clock" SITE "N21";
IOBUF PORT "rx_clock" IO_TYPE=LVDS;
FREQUENCY PORT "rx_clock" 150 MHz;

# BOARD
LOCATE COMP "reset_button_n" SITE "K2";
IOBUF PORT "reset_button_n" IO_TYPE=LVCMOS33;
LOCATE COMP "led" SITE "L2";
IOBUF PORT "led" IO_TYPE=LVCMOS33;

# LINK PORT 1 TRANSMIT, A/B PAIRS
LOCATE COMP "tx_lane[0]" SITE "D23";
LOCATE COMP "tx_lane[1]" SITE "D25";
LOCATE COMP "tx_lane[2]" SITE "F25";
LOCATE COMP "tx_lane[3]" SITE "F22";
LOCATE COMP "tx_clock" SITE "J21";
IOBUF PORT "tx_lane[0]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane[1]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane[2]" IO_TYPE=LVDS;
IOBUF PORT "tx_lane[3]" IO_TYPE=LVDS;
IOBUF PORT "tx_clock" IO_TYPE=LVDS;

# LINK PORT 1 RECEIVE
LOCATE COMP "rx_lane[0]" SITE "K23";
LOCATE COMP "rx_lane[1]" SITE "K22";
LOCATE COMP "rx_lane[2]" SITE "M21";
LOCATE COMP "rx_lane[3]" SITE "H23";
IOBUF PORT "rx_lane[0]" IO_TYPE=LVDS;
IOBUF PORT "rx_lane[1]" IO_TYPE=LVDS;
IOBUF PORT "rx_lane[2]" IO_TYPE=LVDS;
IOBUF PORT "rx_lane[3]" IO_TYPE=LVDS;
