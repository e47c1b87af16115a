# board clocks
FREQUENCY PORT "clk_ref" 10 MHZ;
FREQUENCY PORT "clk_osc" 25 MHZ;

# forwarded receiver clocks, 240 MHz ddr
FREQUENCY PORT "rx0_clk" 240 MHZ;
FREQUENCY PORT "rx1_clk" 240 MHZ;
FREQUENCY PORT "rx2_clk" 240 MHZ;
FREQUENCY PORT "rx3_clk" 240 MHZ;

# rgmii receive clock from the phy
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
