FREQUENCY PORT "clock" 25 MHZ;
FREQUENCY NET "clock_chain[12]" 25 MHZ;

LOCATE COMP "clock" SITE "W2";
IOBUF PORT "clock" IO_TYPE=LVCMOS33;
LOCATE COMP "data_in" SITE "P5";
IOBUF PORT "data_in" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[0]" SITE "P6";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "data_out[1]" SITE "N4";
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS33;
