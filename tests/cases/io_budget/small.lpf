# Pins of a hand-made routed design
LOCATE COMP "sdram_a_clk" SITE "A1";
IOBUF PORT "sdram_a_clk" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a_addr[0]" SITE "A2";
IOBUF PORT "sdram_a_addr[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a_dq[0]" SITE "A3";
IOBUF PORT "sdram_a_dq[0]" IO_TYPE=LVCMOS33;
LOCATE COMP "sdram_a_dq[2]" SITE "A5";
IOBUF PORT "sdram_a_dq[2]" IO_TYPE=LVCMOS33;
LOCATE COMP "rgmii0_rxc" SITE "B1";
IOBUF PORT "rgmii0_rxc" IO_TYPE=LVCMOS25;
LOCATE COMP "rgmii0_rxd[0]" SITE "B2";
IOBUF PORT "rgmii0_rxd[0]" IO_TYPE=LVCMOS25;
LOCATE COMP "spi_sck" SITE "C1";
IOBUF PORT "spi_sck" IO_TYPE=LVCMOS33;
LOCATE COMP "led[0]" SITE "C2";
IOBUF PORT "led[0]" IO_TYPE=LVCMOS33;
