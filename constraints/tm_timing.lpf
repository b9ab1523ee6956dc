# Clock targets of marostica-tm

# Board oscillator
FREQUENCY PORT "clk_125" 125 MHz;

# PLL A
FREQUENCY NET "u_shell.u_clocking.sys_clk" 125 MHz;
FREQUENCY NET "u_shell.u_clocking.edge_clk" 250 MHz;
FREQUENCY NET "u_shell.u_clocking.egress_clk" 125 MHz;

# PLL B
FREQUENCY NET "u_shell.u_clocking.sched_clk" 90 MHz;

# RGMII receive clocks
FREQUENCY PORT "rgmii0_rxc" 125 MHz;
FREQUENCY PORT "rgmii1_rxc" 125 MHz;

# Credit link clock, forwarded by the modulator
FREQUENCY PORT "credit_clk" 62.5 MHz;
