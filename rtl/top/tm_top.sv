// Chip top of marostica-tm: the interface shell and the scheduler core
module tm_top
  import tm_pkg::*;
(
  input  logic        clk_125,
  input  logic        rst_n,

  input  logic        rgmii0_rxc,
  input  logic [3:0]  rgmii0_rxd,
  input  logic        rgmii0_rx_ctl,
  output logic        rgmii0_txc,
  output logic [3:0]  rgmii0_txd,
  output logic        rgmii0_tx_ctl,
  input  logic        rgmii1_rxc,
  input  logic [3:0]  rgmii1_rxd,
  input  logic        rgmii1_rx_ctl,
  output logic        rgmii1_txc,
  output logic [3:0]  rgmii1_txd,
  output logic        rgmii1_tx_ctl,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_rst_n,

  output logic        sdram_a_clk,
  output logic        sdram_a_cke,
  output logic        sdram_a_cs_n,
  output logic        sdram_a_ras_n,
  output logic        sdram_a_cas_n,
  output logic        sdram_a_we_n,
  output logic [1:0]  sdram_a_ba,
  output logic [11:0] sdram_a_addr,
  output logic [3:0]  sdram_a_dqm,
  inout  wire  [31:0] sdram_a_dq,
  output logic        sdram_b_clk,
  output logic        sdram_b_cke,
  output logic        sdram_b_cs_n,
  output logic        sdram_b_ras_n,
  output logic        sdram_b_cas_n,
  output logic        sdram_b_we_n,
  output logic [1:0]  sdram_b_ba,
  output logic [11:0] sdram_b_addr,
  output logic [3:0]  sdram_b_dqm,
  inout  wire  [31:0] sdram_b_dq,

  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [1:0]  led,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,

  output logic [5:0]  egress_data,
  output logic        egress_clk,
  input  logic        credit_clk,
  input  logic [1:0]  credit_data
`ifdef TM_SIM_FLASH_CLK
  ,
  // The flash clock leaves on the dedicated configuration clock pin, which is no port of the
  // design, so simulation gets the clock that USRMCLK drives there through this output
  output logic        flash_clk
`endif
);

  // Boundary
  logic                    sys_clk, sched_clk, core_egress_clk;
  logic                    sys_rst, sched_rst, egress_rst;
  logic                    ev_valid, ev_ready;
  shell_event_t            ev_data;
  logic                    disp_valid, disp_ready;
  dispatch_t               disp_data;
  logic                    credit_valid, credit_clock_ok, unconfigured_seen;
  credit_msg_t             credit_message;
  logic                    rd_valid, reads_idle;
  logic [CHANNEL_BITS-1:0] rd_channel;
  read_word_t              rd_word;
  logic                    reg_req_valid, reg_req_write;
  logic [15:0]             reg_req_addr;
  logic [31:0]             reg_req_wdata;
  logic                    reg_resp_valid;
  logic [31:0]             reg_resp_rdata;
  logic [23:0]             link_word;

  tm_shell u_shell (
    .clk_125         (clk_125),
    .rst_n           (rst_n),
    .rgmii0_rxc      (rgmii0_rxc),
    .rgmii0_rxd      (rgmii0_rxd),
    .rgmii0_rx_ctl   (rgmii0_rx_ctl),
    .rgmii0_txc      (rgmii0_txc),
    .rgmii0_txd      (rgmii0_txd),
    .rgmii0_tx_ctl   (rgmii0_tx_ctl),
    .rgmii1_rxc      (rgmii1_rxc),
    .rgmii1_rxd      (rgmii1_rxd),
    .rgmii1_rx_ctl   (rgmii1_rx_ctl),
    .rgmii1_txc      (rgmii1_txc),
    .rgmii1_txd      (rgmii1_txd),
    .rgmii1_tx_ctl   (rgmii1_tx_ctl),
    .mdc             (mdc),
    .mdio            (mdio),
    .phy_rst_n       (phy_rst_n),
    .sdram_a_clk     (sdram_a_clk),
    .sdram_a_cke     (sdram_a_cke),
    .sdram_a_cs_n    (sdram_a_cs_n),
    .sdram_a_ras_n   (sdram_a_ras_n),
    .sdram_a_cas_n   (sdram_a_cas_n),
    .sdram_a_we_n    (sdram_a_we_n),
    .sdram_a_ba      (sdram_a_ba),
    .sdram_a_addr    (sdram_a_addr),
    .sdram_a_dqm     (sdram_a_dqm),
    .sdram_a_dq      (sdram_a_dq),
    .sdram_b_clk     (sdram_b_clk),
    .sdram_b_cke     (sdram_b_cke),
    .sdram_b_cs_n    (sdram_b_cs_n),
    .sdram_b_ras_n   (sdram_b_ras_n),
    .sdram_b_cas_n   (sdram_b_cas_n),
    .sdram_b_we_n    (sdram_b_we_n),
    .sdram_b_ba      (sdram_b_ba),
    .sdram_b_addr    (sdram_b_addr),
    .sdram_b_dqm     (sdram_b_dqm),
    .sdram_b_dq      (sdram_b_dq),
    .spi_sck         (spi_sck),
    .spi_cs_n        (spi_cs_n),
    .spi_mosi        (spi_mosi),
    .spi_miso        (spi_miso),
    .irq_n           (irq_n),
    .led             (led),
    .flash_cs_n      (flash_cs_n),
    .flash_mosi      (flash_mosi),
    .flash_miso      (flash_miso),
    .flash_wp_n      (flash_wp_n),
    .flash_hold_n    (flash_hold_n),
`ifdef TM_SIM_FLASH_CLK
    .flash_clk       (flash_clk),
`else
    .flash_clk       (),
`endif
    .egress_data     (egress_data),
    .egress_clk_out  (egress_clk),
    .credit_clk      (credit_clk),
    .credit_lane     (credit_data),
    .sys_clk         (sys_clk),
    .sched_clk       (sched_clk),
    .egress_clk      (core_egress_clk),
    .sched_rst       (sched_rst),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .credit_valid    (credit_valid),
    .credit_data     (credit_message),
    .credit_clock_ok (credit_clock_ok),
    .unconfigured_seen (unconfigured_seen),
    .sys_rst         (sys_rst),
    .rd_valid        (rd_valid),
    .rd_channel      (rd_channel),
    .rd_word         (rd_word),
    .reads_idle      (reads_idle),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_rdata  (reg_resp_rdata),
    .egress_rst      (egress_rst),
    .link_word       (link_word)
  );

  tm_core u_core (
    .sched_clk       (sched_clk),
    .sched_rst       (sched_rst),
    .ev_valid        (ev_valid),
    .ev_ready        (ev_ready),
    .ev_data         (ev_data),
    .disp_valid      (disp_valid),
    .disp_ready      (disp_ready),
    .disp_data       (disp_data),
    .credit_valid    (credit_valid),
    .credit_data     (credit_message),
    .credit_clock_ok (credit_clock_ok),
    .unconfigured_seen (unconfigured_seen),
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst),
    .rd_valid        (rd_valid),
    .rd_channel      (rd_channel),
    .rd_word         (rd_word),
    .reads_idle      (reads_idle),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_rdata  (reg_resp_rdata),
    .egress_clk      (core_egress_clk),
    .egress_rst      (egress_rst),
    .link_word       (link_word)
  );
endmodule
