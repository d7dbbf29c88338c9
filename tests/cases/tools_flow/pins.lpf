LOCATE COMP "ref_clock" SITE "C2";
IOBUF PORT "ref_clock" IO_TYPE=LVDS;
LOCATE COMP "serial_in" SITE "C4";
IOBUF PORT "serial_in" IO_TYPE=LVDS;
LOCATE COMP "reset_in" SITE "E13";
IOBUF PORT "reset_in" IO_TYPE=LVCMOS25;
LOCATE COMP "busy" SITE "E14";
IOBUF PORT "busy" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total_valid" SITE "D13";
IOBUF PORT "total_valid" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "gain[0]" SITE "D14";
IOBUF PORT "gain[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "gain[1]" SITE "C13";
IOBUF PORT "gain[1]" IO_TYPE=LVCMOS25;
LOCATE COMP "gain[2]" SITE "C14";
IOBUF PORT "gain[2]" IO_TYPE=LVCMOS25;
LOCATE COMP "gain[3]" SITE "B13";
IOBUF PORT "gain[3]" IO_TYPE=LVCMOS25;
LOCATE COMP "total[0]" SITE "B14";
IOBUF PORT "total[0]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[1]" SITE "A14";
IOBUF PORT "total[1]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[2]" SITE "A15";
IOBUF PORT "total[2]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[3]" SITE "D16";
IOBUF PORT "total[3]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[4]" SITE "E16";
IOBUF PORT "total[4]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[5]" SITE "B16";
IOBUF PORT "total[5]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[6]" SITE "C16";
IOBUF PORT "total[6]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[7]" SITE "A16";
IOBUF PORT "total[7]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[8]" SITE "A17";
IOBUF PORT "total[8]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[9]" SITE "B17";
IOBUF PORT "total[9]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[10]" SITE "C17";
IOBUF PORT "total[10]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[11]" SITE "D17";
IOBUF PORT "total[11]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[12]" SITE "E17";
IOBUF PORT "total[12]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[13]" SITE "C18";
IOBUF PORT "total[13]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[14]" SITE "D18";
IOBUF PORT "total[14]" IO_TYPE=LVCMOS25 DRIVE=8;
LOCATE COMP "total[15]" SITE "E19";
IOBUF PORT "total[15]" IO_TYPE=LVCMOS25 DRIVE=8;
