FREQUENCY PORT "clk_proc" 133.0 MHz;
FREQUENCY PORT "out_sclk" 160.0 MHz;
FREQUENCY PORT "out_eclk" 320.0 MHz;

LOCATE COMP "clk_proc" SITE "A12";
LOCATE COMP "rst_pin" SITE "B13";
LOCATE COMP "control_in" SITE "B14";
IOBUF PORT "clk_proc" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_pin" IO_TYPE=LVCMOS33;
IOBUF PORT "control_in" IO_TYPE=LVCMOS33;

LOCATE COMP "out_eclk" SITE "H24";
LOCATE COMP "out_sclk" SITE "K25";
IOBUF PORT "out_eclk" IO_TYPE=LVDS;
IOBUF PORT "out_sclk" IO_TYPE=LVDS;

LOCATE COMP "pin_clk" SITE "P25";
LOCATE COMP "pin_data[0]" SITE "R23";
LOCATE COMP "pin_data[1]" SITE "V23";
LOCATE COMP "pin_data[2]" SITE "W23";
LOCATE COMP "pin_data[3]" SITE "T24";
IOBUF PORT "pin_clk" IO_TYPE=LVDS;
IOBUF PORT "pin_data[0]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[1]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[2]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[3]" IO_TYPE=LVDS;
