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
        (INTERCONNECT \$gbuf\$sys_clk/CLKO flash_cs_n\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO flash_mosi\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO flash_miso\$tr_io\$IOL/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_flash.clock_pin/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_flash.selected/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_flash.shift/CLK (0:0:0) (0:0:0))
        (INTERCONNECT \$gbuf\$sys_clk/CLKO u_flash.receive/CLK (0:0:0) (0:0:0))
        (INTERCONNECT u_flash.clock_pin/Q u_flash_clock/PADDO (1000:1500:2000) (1000:1500:2000))
        (INTERCONNECT \$PACKER_GND/F u_flash_clock/PADDT (600:700:800) (600:700:800))
        (INTERCONNECT u_flash.selected/Q flash_cs_n\$tr_io\$IOL/TXDATA0 (500:500:500) (500:500:500))
        (INTERCONNECT flash_cs_n\$tr_io\$IOL/IOLDO flash_cs_n\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT u_flash.shift/Q flash_mosi\$tr_io\$IOL/TXDATA0 (500:500:500) (500:500:500))
        (INTERCONNECT flash_mosi\$tr_io\$IOL/IOLDO flash_mosi\$tr_io/IOLDO (100:100:100) (100:100:100))
        (INTERCONNECT flash_miso\$tr_io/O flash_miso\$tr_io\$IOL/PADDI (50:50:50) (50:50:50))
        (INTERCONNECT flash_miso\$tr_io\$IOL/INFF u_flash.receive/M (600:700:800) (600:700:800))
        (INTERCONNECT \$PACKER_VCC/F flash_wp_n\$tr_io/I (800:900:1000) (800:900:1000))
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
    (CELLTYPE "USRMCLK")
    (INSTANCE u_flash_clock)
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_flash.clock_pin)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_flash.selected)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_flash.shift)
    (DELAY
      (ABSOLUTE
        (IOPATH CLK Q (300:350:400) (300:350:400))
      )
    )
  )
  (CELL
    (CELLTYPE "TRELLIS_FF")
    (INSTANCE u_flash.receive)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE flash_cs_n\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE flash_mosi\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "SIOLOGIC")
    (INSTANCE flash_miso\$tr_io\$IOL)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flash_cs_n\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flash_mosi\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flash_miso\$tr_io)
  )
  (CELL
    (CELLTYPE "TRELLIS_IO")
    (INSTANCE flash_wp_n\$tr_io)
  )
)
