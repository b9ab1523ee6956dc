FREQUENCY PORT "clk_a" 125 MHz;
FREQUENCY PORT "clk_b" 90 MHz;
