# Flash pins of a hand-made routed design
LOCATE COMP "flash_cs_n" SITE "AA2";
IOBUF PORT "flash_cs_n" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_mosi" SITE "AE2";
IOBUF PORT "flash_mosi" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_miso" SITE "AD2";
IOBUF PORT "flash_miso" IO_TYPE=LVCMOS33;
LOCATE COMP "flash_wp_n" SITE "AF2";
IOBUF PORT "flash_wp_n" IO_TYPE=LVCMOS33;
