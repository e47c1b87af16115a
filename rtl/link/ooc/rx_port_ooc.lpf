FREQUENCY PORT "clk_proc" 133.0 MHz;
FREQUENCY PORT "clk_osc" 33.0 MHz;
FREQUENCY PORT "pin_clk" 320.0 MHz;

LOCATE COMP "clk_proc" SITE "A12";
LOCATE COMP "clk_osc" SITE "D13";
LOCATE COMP "rst_pin" SITE "B13";
LOCATE COMP "control_in" SITE "B14";
LOCATE COMP "observe" SITE "A14";
IOBUF PORT "clk_proc" IO_TYPE=LVCMOS33;
IOBUF PORT "clk_osc" IO_TYPE=LVCMOS33;
IOBUF PORT "rst_pin" IO_TYPE=LVCMOS33;
IOBUF PORT "control_in" IO_TYPE=LVCMOS33;
IOBUF PORT "observe" IO_TYPE=LVCMOS33;

LOCATE COMP "pin_clk" SITE "H24";
LOCATE COMP "pin_data[0]" SITE "K25";
LOCATE COMP "pin_data[1]" SITE "L25";
LOCATE COMP "pin_data[2]" SITE "N26";
LOCATE COMP "pin_data[3]" SITE "P23";
IOBUF PORT "pin_clk" IO_TYPE=LVDS;
IOBUF PORT "pin_data[0]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[1]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[2]" IO_TYPE=LVDS;
IOBUF PORT "pin_data[3]" IO_TYPE=LVDS;
