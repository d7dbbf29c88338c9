LOCATE COMP "clock" SITE "A12";
IOBUF PORT "clock" IO_TYPE=LVCMOS25;
LOCATE COMP "reset" SITE "E13";
IOBUF PORT "reset" IO_TYPE=LVCMOS25;
LOCATE COMP "enable" SITE "E14";
IOBUF PORT "enable" IO_TYPE=LVCMOS25;
LOCATE COMP "count[0]" SITE "D13";
IOBUF PORT "count[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[1]" SITE "D14";
IOBUF PORT "count[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[2]" SITE "C13";
IOBUF PORT "count[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "count[3]" SITE "C14";
IOBUF PORT "count[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "wrap" SITE "B13";
IOBUF PORT "wrap" IO_TYPE=LVCMOS25;
FREQUENCY PORT "clock" 100 MHZ;
