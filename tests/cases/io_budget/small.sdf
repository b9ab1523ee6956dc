(DELAYFILE
  (SDFVERSION "3.0")
  (DESIGN "top")
  (VENDOR "nextpnr")
  (PROGRAM "nextpnr")
  (DIVIDER /)
  (TIMESCALE 1ps)
  (CELL
    (CELLTYPE "top")
    (INSTANCE )
    (DELAY
      (ABSOLUTE
        (INTERCONNECT pll/CLKOS \$gbuf\$sys_clk/CLKI (100:100:100) (100:100:100))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO sdram_a_clk\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO sdram_a_addr\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_io.dq_out_pin/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_io.dq_oe_pin/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_io.addr_q/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_GND/F sdram_a_clk\$tr_io\$IOL/TXDATA0 (500:500:500) (500:500:500))
        (INTERCONNECT \$PACKER_VCC/F sdram_a_clk\$tr_io\$IOL/TXDATA1 (500:500:500) (500:500:500))
        (INTERCONNECT sdram_a_clk\$tr_io\$IOL/IOLDO sdram_a_clk\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_io.addr_q/Q sdram_a_addr\[0\]\$tr_io\$IOL/TXDATA0 (700:800:900) (700:800:900))
        (INTERCONNECT sdram_a_addr\[0\]\$tr_io\$IOL/IOLDO sdram_a_addr\[0\]\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_io.dq_out_pin/Q sdram_a_dq\[0\]\$tr_io/I (2000:2500:3000) (2000:2500:3000))
        (INTERCONNECT u_io.dq_oe_pin/Q sdram_a_dq\[0\]\$tr_io\$invert_T/A (500:600:700) (500:600:700))
        (INTERCONNECT sdram_a_dq\[0\]\$tr_io\$invert_T/F sdram_a_dq\[0\]\$tr_io/T (1000:1100:1200) (1000:1100:1200))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_io.g_dq\[2\].u_pad\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_io.g_dq\[2\].u_pad\$IOL/IOLDO u_io.g_dq\[2\].u_pad/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_io.g_dq\[2\].u_pad\$IOL/IOLTO u_io.g_dq\[2\].u_pad/IOLTO (100:100:100) (100:100:100))
        (INTERCONNECT u_io.g_dq\[2\].u_pad/O u_io.g_dq\[2\].u_pad\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT u_io.g_dq\[2\].u_pad\$IOL/INFF u_io.dq_retime/M (600:700:800) (600:700:800))
        (INTERCONNECT rgmii0_rxc\$tr_io/O \$gbuf\$rgmii0_rxc\$TRELLIS_IO_IN/CLKI (250:250:250) (250:250:250))
        (INTERCONNECT \$gbuf\$rgmii0_rxc\$TRELLIS_IO_IN/CLKO rgmii0_rxd\[0\]\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT rgmii0_rxd\[0\]\$tr_io/O rgmii0_rxd\[0\]\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT rgmii0_rxd\[0\]\$tr_io\$IOL/RXDATA0 u_rx.rise/M (600:700:800) (600:700:800))
        (INTERCONNECT rgmii0_rxd\[0\]\$tr_io\$IOL/RXDATA1 u_rx.fall/M (600:700:800) (600:700:800))
        (INTERCONNECT spi_sck\$tr_io/O u_spi.sck_sync/M (1000:1500:2000) (1000:1500:2000))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_spi.sck_sync/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$PACKER_GND/F led\[0\]\$tr_io/I (800:900:1000) (800:900:1000))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$sys_clk)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "DCCA")
    (INSTANCE \$gbuf\$rgmii0_rxc\$TRELLIS_IO_IN)
    (DELAY
      (ABSOLUTE
        (IOPATH CLKI CLKO (0:0:0) (0:0:0))
      )
    )
  )
  (CELL
    (CELLTYPE "EHXPLLL")
    (INSTANCE pll)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_GND)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE \$PACKER_VCC)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sdram_a_clk\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE sdram_a_addr\[0\]\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE rgmii0_rxd\[0\]\$tr_io\$IOL)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK RXDATA0 (500:500:500) (500:500:500))
        (IOPATH CLK RXDATA1 (500:500:500) (500:500:500))
      )
    )
  )
  (CELL
    (CELLTYPE "IOLOGIC")
    (INSTANCE u_io.g_dq\[2\].u_pad\$IOL)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.dq_retime)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE u_io.g_dq\[2\].u_pad)
  )
  (CELL
    (CELLTYPE "TRELLIS_COMB")
    (INSTANCE sdram_a_dq\[0\]\$tr_io\$invert_T)
    (DELAY
      (ABSOLUTE
        (IOPATH A F (100:150:200) (100:150:200))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.addr_q)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.dq_out_pin)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_io.dq_oe_pin)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_spi.sck_sync)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
    (TIMINGCHECK
      (SETUPHOLD (posedge M) (posedge CLK) (0:0:0) (200:200:200))
      (SETUPHOLD (negedge M) (posedge CLK) (0:0:0) (200:200:200))
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_rx.rise)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_rx.fall)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_a_clk\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_a_addr\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE sdram_a_dq\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii0_rxc\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE rgmii0_rxd\[0\]\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE spi_sck\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE led\[0\]\$tr_io)
  )
)
