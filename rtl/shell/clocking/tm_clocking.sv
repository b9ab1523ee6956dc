// Clocks and resets of the shell and the core.
// PLL A (lower-left corner, next to the bank 6 edge clock mux) makes the 250 MHz edge clock
// and sys_clk, and PLL B makes sched_clk. Every domain has its own reset, asserted by the
// board reset, by loss of lock of its PLL and by its bit of the domain reset register, which
// holds it for 16 of its own cycles.
module tm_clocking (
  input  logic       clk_125,
  input  logic       rst_n,
  input  logic       rgmii0_rx_clk,
  input  logic       rgmii1_rx_clk,
  input  logic       credit_clk,

  // sys_clk pulses, bit order of the domain reset register
  input  logic [5:0] domain_reset,

  output logic       sys_clk,
  output logic       edge_clk,
  output logic       egress_clk,
  output logic       sched_clk,

  output logic       rgmii0_rx_rst,
  output logic       rgmii1_rx_rst,
  output logic       rgmii0_rx_board_rst,
  output logic       rgmii1_rx_board_rst,
  output logic       sys_rst,
  output logic       sys_board_rst,
  output logic       sys_pin_rst,
  output logic       sched_rst,
  output logic       egress_rst,
  output logic       credit_rst,

  output logic       pll_a_locked,
  output logic       pll_b_locked,

  // sys_clk pulses of interrupt bits 2 and 3
  output logic       pll_a_lost,
  output logic       pll_b_lost
);
  localparam int RESET_RGMII0 = 0;
  localparam int RESET_RGMII1 = 1;
  localparam int RESET_SYS    = 2;
  localparam int RESET_SCHED  = 3;
  localparam int RESET_EGRESS = 4;
  localparam int RESET_CREDIT = 5;

  // PLL A
  // VCO 500 MHz from 125 MHz with CLKOP (250 MHz) as feedback, because only CLKOP and
  // CLKOS reach the edge clock mux.
  logic pll_a_clkop, pll_a_lock;

  (* BEL = "X2/Y94/EHXPLL_LL", ICP_CURRENT = "12", LPF_RESISTOR = "8",
     MFG_ENABLE_FILTEROPAMP = "1", MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (1),
    .CLKFB_DIV        (2),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (2),
    .CLKOP_CPHASE     (1),
    .CLKOP_FPHASE     (0),
    .CLKOS_ENABLE     ("ENABLED"),
    .CLKOS_DIV        (4),
    .CLKOS_CPHASE     (3),
    .CLKOS_FPHASE     (0)
  ) u_pll_a (
    .CLKI         (clk_125),
    .CLKFB        (pll_a_clkop),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (pll_a_clkop),
    .CLKOS        (sys_clk),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_a_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // PLL B
  // 90/125 reduces to 18/25, so the reference divider is 25 (PFD 5 MHz) and the VCO
  // runs at 630 MHz with CLKOP divided by 7.
  logic pll_b_lock;

  (* ICP_CURRENT = "12", LPF_RESISTOR = "8", MFG_ENABLE_FILTEROPAMP = "1",
     MFG_GMCREF_SEL = "2" *)
  EHXPLLL #(
    .PLLRST_ENA       ("DISABLED"),
    .INTFB_WAKE       ("DISABLED"),
    .STDBY_ENABLE     ("DISABLED"),
    .DPHASE_SOURCE    ("DISABLED"),
    .OUTDIVIDER_MUXA  ("DIVA"),
    .OUTDIVIDER_MUXB  ("DIVB"),
    .OUTDIVIDER_MUXC  ("DIVC"),
    .OUTDIVIDER_MUXD  ("DIVD"),
    .CLKI_DIV         (25),
    .CLKFB_DIV        (18),
    .FEEDBK_PATH      ("CLKOP"),
    .CLKOP_ENABLE     ("ENABLED"),
    .CLKOP_DIV        (7),
    .CLKOP_CPHASE     (6),
    .CLKOP_FPHASE     (0)
  ) u_pll_b (
    .CLKI         (clk_125),
    .CLKFB        (sched_clk),
    .PHASESEL1    (1'b0),
    .PHASESEL0    (1'b0),
    .PHASEDIR     (1'b0),
    .PHASESTEP    (1'b0),
    .PHASELOADREG (1'b0),
    .STDBY        (1'b0),
    .PLLWAKESYNC  (1'b0),
    .RST          (1'b0),
    .ENCLKOP      (1'b0),
    .ENCLKOS      (1'b0),
    .ENCLKOS2     (1'b0),
    .ENCLKOS3     (1'b0),
    .CLKOP        (sched_clk),
    .CLKOS        (),
    .CLKOS2       (),
    .CLKOS3       (),
    .LOCK         (pll_b_lock),
    .INTLOCK      (),
    .REFCLK       (),
    .CLKINTFB     ()
  );

  // Edge clock and its divided clock
  logic eclk_stop, gearing_rst;

  ECLKSYNCB u_eclk_sync (
    .ECLKI (pll_a_clkop),
    .STOP  (eclk_stop),
    .ECLKO (edge_clk)
  );

  CLKDIVF #(
    .GSR ("DISABLED"),
    .DIV ("2.0")
  ) u_eclk_div (
    .CLKI    (edge_clk),
    .RST     (gearing_rst),
    .ALIGNWD (1'b0),
    .CDIVX   (egress_clk)
  );

  // Hard reset sources
  logic board_rst, pll_a_rst, pll_b_rst;

  assign board_rst = !rst_n;
  assign pll_a_rst = board_rst || !pll_a_lock;
  assign pll_b_rst = board_rst || !pll_b_lock;

  // Request toggles, sys_clk
  // These hold through a loss of lock so that a domain of another clock never sees a
  // stale toggle as a request.
  logic       sys_board_sync;
  logic [5:0] request_toggle;

  tm_reset_sync #(.STAGES(3)) u_board_sync (.clk(sys_clk), .rst_in(board_rst), .rst_out(sys_board_sync));

  always_ff @(posedge sys_clk or posedge sys_board_sync) begin
    if (sys_board_sync) request_toggle <= '0;
    else                request_toggle <= request_toggle ^ domain_reset;
  end

  // Gearing start
  // The edge clock is stopped while CLKDIVF leaves reset, then restarted, so that the
  // divided clock and the ODDRX2F word boundary start aligned to the edge clock.
  logic       sys_pll_sync;
  logic [4:0] gearing_step;

  tm_reset_sync #(.STAGES(3)) u_gearing_sync (.clk(sys_clk), .rst_in(pll_a_rst), .rst_out(sys_pll_sync));

  always_ff @(posedge sys_clk or posedge sys_pll_sync) begin
    if (sys_pll_sync) begin
      gearing_step <= '0;
      eclk_stop    <= 1'b0;
      gearing_rst  <= 1'b1;
    end else begin
      if (gearing_step != '1) gearing_step <= gearing_step + 1'b1;
      eclk_stop   <= gearing_step >= 5'd8 && gearing_step < 5'd24;
      gearing_rst <= gearing_step < 5'd16;
    end
  end

  // Domain resets
  logic egress_hard_rst;

  assign egress_hard_rst = pll_a_rst || gearing_rst || eclk_stop;
  assign sys_board_rst   = sys_pll_sync;
  assign sys_pin_rst     = sys_board_sync;

  tm_domain_reset u_rgmii0_rst (
    .clk(rgmii0_rx_clk), .hard_rst(board_rst),
    .request_toggle(request_toggle[RESET_RGMII0]), .rst(rgmii0_rx_rst));

  tm_domain_reset u_rgmii1_rst (
    .clk(rgmii1_rx_clk), .hard_rst(board_rst),
    .request_toggle(request_toggle[RESET_RGMII1]), .rst(rgmii1_rx_rst));

  // Board reset alone in each receive domain, for the receive delay control, which must keep
  // its taps through a reset of the domain
  tm_reset_sync #(.STAGES(3)) u_rgmii0_board_sync (.clk(rgmii0_rx_clk), .rst_in(board_rst), .rst_out(rgmii0_rx_board_rst));
  tm_reset_sync #(.STAGES(3)) u_rgmii1_board_sync (.clk(rgmii1_rx_clk), .rst_in(board_rst), .rst_out(rgmii1_rx_board_rst));

  tm_domain_reset u_sys_rst (
    .clk(sys_clk), .hard_rst(pll_a_rst),
    .request_toggle(request_toggle[RESET_SYS]), .rst(sys_rst));

  tm_domain_reset u_sched_rst (
    .clk(sched_clk), .hard_rst(pll_b_rst),
    .request_toggle(request_toggle[RESET_SCHED]), .rst(sched_rst));

  tm_domain_reset u_egress_rst (
    .clk(egress_clk), .hard_rst(egress_hard_rst),
    .request_toggle(request_toggle[RESET_EGRESS]), .rst(egress_rst));

  tm_domain_reset u_credit_rst (
    .clk(credit_clk), .hard_rst(board_rst),
    .request_toggle(request_toggle[RESET_CREDIT]), .rst(credit_rst));

  // Lock status, sys_clk
  tm_sync_bit u_lock_a_sync (.clk(sys_clk), .rst(sys_board_sync), .in(pll_a_lock), .out(pll_a_locked));
  tm_sync_bit u_lock_b_sync (.clk(sys_clk), .rst(sys_board_sync), .in(pll_b_lock), .out(pll_b_locked));

  // Lock loss events, sys_clk
  // Each event is taken from a reset synchronizer of its PLL's loss of lock, which is set at
  // once by any drop of the lock, however short, and held for three cycles after it. PLL A's
  // is the register file's reset. Their outputs can rise at any time, so they are synchronized
  // again. Both events run on the board reset alone, so a loss of PLL B lock is still seen
  // while a loss of PLL A lock holds the register file.
  logic sys_pll_b_sync;
  logic pll_a_reset_seen, pll_a_reset_last, pll_b_reset_seen, pll_b_reset_last;

  tm_reset_sync #(.STAGES(3)) u_pll_b_sync (.clk(sys_clk), .rst_in(pll_b_rst), .rst_out(sys_pll_b_sync));

  tm_sync_bit #(.RESET_VALUE(1'b1)) u_pll_a_reset_sync (
    .clk(sys_clk), .rst(sys_board_sync), .in(sys_pll_sync), .out(pll_a_reset_seen));

  tm_sync_bit #(.RESET_VALUE(1'b1)) u_pll_b_reset_sync (
    .clk(sys_clk), .rst(sys_board_sync), .in(sys_pll_b_sync), .out(pll_b_reset_seen));

  always_ff @(posedge sys_clk or posedge sys_board_sync) begin
    if (sys_board_sync) begin
      pll_a_reset_last <= 1'b1;
      pll_b_reset_last <= 1'b1;
    end else begin
      pll_a_reset_last <= pll_a_reset_seen;
      pll_b_reset_last <= pll_b_reset_seen;
    end
  end

  assign pll_a_lost = pll_a_reset_seen && !pll_a_reset_last;
  assign pll_b_lost = pll_b_reset_seen && !pll_b_reset_last;
endmodule
