# Board clocks

# oscillator, PLL outputs clk125 and clk62 follow from it
FREQUENCY PORT "clk25" 25 MHZ;

# forwarded cable clocks, 200 MHz edge clock and 100 MHz divided clock
FREQUENCY PORT "fclk_l" 200 MHZ;
FREQUENCY PORT "fclk_r" 200 MHZ;

# PHY receive clocks
FREQUENCY PORT "rgmii_rxc[0]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[1]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[2]" 125 MHZ;
FREQUENCY PORT "rgmii_rxc[3]" 125 MHZ;
