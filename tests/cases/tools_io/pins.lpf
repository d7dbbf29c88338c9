# the led is a static status output with no timing relation to the clock
BLOCK NET "led";
LOCATE COMP "clock" SITE "A12";
IOBUF PORT "clock" IO_TYPE=LVCMOS25;
LOCATE COMP "link_in" SITE "C2";
IOBUF PORT "link_in" IO_TYPE=LVDS;
LOCATE COMP "data_in[0]" SITE "E13";
IOBUF PORT "data_in[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_in[1]" SITE "E14";
IOBUF PORT "data_in[1]" IO_TYPE=LVCMOS25;
# a statement may span lines
LOCATE COMP "data_in[2]"
    SITE "D13";
IOBUF PORT "data_in[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "data_out[0]" SITE "C13";
IOBUF PORT "data_out[0]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "data_out[1]" SITE "C14";
IOBUF PORT "data_out[1]" IO_TYPE=LVCMOS25 DRIVE=8 SLEWRATE=FAST;
LOCATE COMP "led" SITE "B13";
IOBUF PORT "led" IO_TYPE=LVCMOS25 DRIVE=8;
