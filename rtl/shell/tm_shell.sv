// Interface shell: clocking, both Ethernet receive ports, the buffer manager with its two
// SDRAM controllers, the LVDS links, the SPI register port and the configuration flash
// controller. It is synthesized on its own
// and joined to a core netlist, so its netlist is the same for every image. Every signal
// toward the core leaves a flop and every signal from the core lands in one.
module tm_shell
  import tm_pkg::*;
(
  // Board
  input  logic        clk_125,
  input  logic        rst_n,

  // Ethernet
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

  // SDRAM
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

  // Register port and status
  input  logic        spi_sck,
  input  logic        spi_cs_n,
  input  logic        spi_mosi,
  output logic        spi_miso,
  output logic        irq_n,
  output logic [1:0]  led,

  // Configuration flash. The clock leaves through USRMCLK, and flash_clk carries the same
  // clock out for simulation only.
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso,
  output logic        flash_wp_n,
  output logic        flash_hold_n,
  output logic        flash_clk,

  // Links
  output logic [5:0]  egress_data,
  output logic        egress_clk_out,
  input  logic        credit_clk,
  input  logic [1:0]  credit_lane,

  // Core clocks
  output logic        sys_clk,
  output logic        sched_clk,
  output logic        egress_clk,

  // Core boundary, sched_clk
  output logic        sched_rst,
  output logic        ev_valid,
  input  logic        ev_ready,
  output shell_event_t ev_data,
  input  logic        disp_valid,
  output logic        disp_ready,
  input  dispatch_t   disp_data,
  output logic        credit_valid,
  output credit_msg_t credit_data,
  output logic        credit_clock_ok,
  input  logic        unconfigured_seen,

  // Core boundary, sys_clk
  output logic        sys_rst,
  output logic        rd_valid,
  output logic [CHANNEL_BITS-1:0] rd_channel,
  output read_word_t  rd_word,
  output logic        reads_idle,
  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  // Core boundary, egress_clk
  output logic        egress_rst,
  input  logic [23:0] link_word
);

  // Clocks and resets
  logic       edge_clk;
  logic       rgmii0_rx_rst, rgmii1_rx_rst, sys_board_rst, sys_pin_rst, credit_rst;
  logic       rgmii0_rx_board_rst, rgmii1_rx_board_rst;
  logic       pll_a_locked, pll_b_locked, pll_a_lost, pll_b_lost;
  logic [5:0] domain_reset;

  tm_clocking u_clocking (
    .clk_125           (clk_125),
    .rst_n             (rst_n),
    .rgmii0_rx_clk     (rgmii0_rxc),
    .rgmii1_rx_clk     (rgmii1_rxc),
    .credit_clk        (credit_clk),
    .domain_reset      (domain_reset),
    .sys_clk           (sys_clk),
    .edge_clk          (edge_clk),
    .egress_clk        (egress_clk),
    .sched_clk         (sched_clk),
    .rgmii0_rx_rst     (rgmii0_rx_rst),
    .rgmii1_rx_rst     (rgmii1_rx_rst),
    .rgmii0_rx_board_rst (rgmii0_rx_board_rst),
    .rgmii1_rx_board_rst (rgmii1_rx_board_rst),
    .sys_rst           (sys_rst),
    .sys_board_rst     (sys_board_rst),
    .sys_pin_rst       (sys_pin_rst),
    .sched_rst         (sched_rst),
    .egress_rst        (egress_rst),
    .credit_rst        (credit_rst),
    .pll_a_locked      (pll_a_locked),
    .pll_b_locked      (pll_b_locked),
    .pll_a_lost        (pll_a_lost),
    .pll_b_lost        (pll_b_lost)
  );

  // Register port
  // The SPI port and the register file run on the board reset only, so a write to the
  // domain reset register neither cuts its own frame nor clears the configuration.
  logic        spi_req_valid, spi_req_write;
  logic [15:0] spi_req_addr;
  logic [31:0] spi_req_wdata;
  logic        spi_resp_valid;
  logic [31:0] spi_resp_rdata;

  tm_spi_port u_spi (
    .sys_clk    (sys_clk),
    .sys_rst    (sys_board_rst),
    .spi_sck    (spi_sck),
    .spi_cs_n   (spi_cs_n),
    .spi_mosi   (spi_mosi),
    .spi_miso   (spi_miso),
    .req_valid  (spi_req_valid),
    .req_write  (spi_req_write),
    .req_addr   (spi_req_addr),
    .req_wdata  (spi_req_wdata),
    .resp_valid (spi_resp_valid),
    .resp_rdata (spi_resp_rdata)
  );

  logic        bus_req_valid, bus_req_write;
  logic [15:0] bus_req_addr;
  logic [31:0] bus_req_wdata;
  logic        port0_resp_valid, port1_resp_valid;
  logic [31:0] port0_resp_rdata, port1_resp_rdata;
  logic        core_req_valid, core_req_write;
  logic [15:0] core_req_addr;
  logic [31:0] core_req_wdata;
  logic        core_resp_valid;
  logic [31:0] core_resp_rdata;
  logic        flash_req_valid, flash_req_write, flash_resp_valid;
  logic [7:0]  flash_req_addr;
  logic [31:0] flash_req_wdata, flash_resp_rdata;
  logic [13:0] admission_reserve, flow_queue_limit;
  logic [31:0] status;
  logic [31:0] credit_message_count, credit_error_count;
  logic        mdio_o, mdio_oe;
  logic [6:0]  delay_setting0, delay_setting1, delay_taps0, delay_taps1;
  logic [1:0]  delay_write, delay_moving;
  logic [8:0]  irq_events;
  logic [14:0] pool_threshold;

  tm_shell_regs u_regs (
    .sys_clk              (sys_clk),
    .sys_rst              (sys_board_rst),
    .req_valid            (spi_req_valid),
    .req_write            (spi_req_write),
    .req_addr             (spi_req_addr),
    .req_wdata            (spi_req_wdata),
    .resp_valid           (spi_resp_valid),
    .resp_rdata           (spi_resp_rdata),
    .bus_req_valid        (bus_req_valid),
    .bus_req_write        (bus_req_write),
    .bus_req_addr         (bus_req_addr),
    .bus_req_wdata        (bus_req_wdata),
    .port0_resp_valid     (port0_resp_valid),
    .port0_resp_rdata     (port0_resp_rdata),
    .port1_resp_valid     (port1_resp_valid),
    .port1_resp_rdata     (port1_resp_rdata),
    .reg_req_valid        (core_req_valid),
    .reg_req_write        (core_req_write),
    .reg_req_addr         (core_req_addr),
    .reg_req_wdata        (core_req_wdata),
    .reg_resp_valid       (core_resp_valid),
    .reg_resp_rdata       (core_resp_rdata),
    .flash_req_valid      (flash_req_valid),
    .flash_req_write      (flash_req_write),
    .flash_req_addr       (flash_req_addr),
    .flash_req_wdata      (flash_req_wdata),
    .flash_resp_valid     (flash_resp_valid),
    .flash_resp_rdata     (flash_resp_rdata),
    .domain_reset_request (domain_reset),
    .admission_reserve    (admission_reserve),
    .flow_queue_limit     (flow_queue_limit),
    .status_in            (status),
    .credit_message_count (credit_message_count),
    .credit_error_count   (credit_error_count),
    .mdc                  (mdc),
    .mdio_o               (mdio_o),
    .mdio_oe              (mdio_oe),
    .mdio_i               (mdio),
    .phy_rst_n            (phy_rst_n),
    .delay_setting0       (delay_setting0),
    .delay_setting1       (delay_setting1),
    .delay_write          (delay_write),
    .delay_taps0          (delay_taps0),
    .delay_taps1          (delay_taps1),
    .delay_moving         (delay_moving),
    .irq_rst              (sys_pin_rst),
    .irq_events           (irq_events),
    .pool_threshold       (pool_threshold),
    .irq_n                (irq_n)
  );

  assign mdio = mdio_oe ? mdio_o : 1'bz;

  // Configuration flash
  // The controller sits by the configuration pins in the lower left corner, across the die
  // from the register block, so each way has three register stages of its own that the
  // placer spreads along the route. Like the register file, it runs on the board reset only.
  localparam int FLASH_STAGES = 3;

  logic [FLASH_STAGES-1:0]       flash_req_valid_stage, flash_req_write_stage, flash_resp_valid_stage;
  logic [FLASH_STAGES-1:0][7:0]  flash_req_addr_stage;
  logic [FLASH_STAGES-1:0][31:0] flash_req_wdata_stage, flash_resp_rdata_stage;
  logic                          flash_ctrl_resp_valid;
  logic [31:0]                   flash_ctrl_resp_rdata;

  always_ff @(posedge sys_clk) begin
    if (sys_board_rst) begin
      flash_req_valid_stage  <= '0;
      flash_resp_valid_stage <= '0;
    end else begin
      flash_req_valid_stage  <= {flash_req_valid_stage[FLASH_STAGES-2:0], flash_req_valid};
      flash_resp_valid_stage <= {flash_resp_valid_stage[FLASH_STAGES-2:0], flash_ctrl_resp_valid};
    end
    flash_req_write_stage  <= {flash_req_write_stage[FLASH_STAGES-2:0], flash_req_write};
    flash_req_addr_stage   <= {flash_req_addr_stage[FLASH_STAGES-2:0], flash_req_addr};
    flash_req_wdata_stage  <= {flash_req_wdata_stage[FLASH_STAGES-2:0], flash_req_wdata};
    flash_resp_rdata_stage <= {flash_resp_rdata_stage[FLASH_STAGES-2:0], flash_ctrl_resp_rdata};
  end

  assign flash_resp_valid = flash_resp_valid_stage[FLASH_STAGES-1];
  assign flash_resp_rdata = flash_resp_rdata_stage[FLASH_STAGES-1];

  tm_flash_ctrl u_flash (
    .clk        (sys_clk),
    .rst        (sys_board_rst),
    .req_valid  (flash_req_valid_stage[FLASH_STAGES-1]),
    .req_write  (flash_req_write_stage[FLASH_STAGES-1]),
    .req_addr   (flash_req_addr_stage[FLASH_STAGES-1]),
    .req_wdata  (flash_req_wdata_stage[FLASH_STAGES-1]),
    .resp_valid (flash_ctrl_resp_valid),
    .resp_rdata (flash_ctrl_resp_rdata),
    .flash_clk  (flash_clk),
    .flash_cs_n (flash_cs_n),
    .flash_mosi (flash_mosi),
    .flash_miso (flash_miso)
  );

  // The clock pin is driven from configuration on, so the part never sees it float
  USRMCLK u_flash_clock (
    .USRMCLKI  (flash_clk),
    .USRMCLKTS (1'b0)
  );

  assign flash_wp_n   = 1'b1;
  assign flash_hold_n = 1'b1;

  // Ethernet receive
  logic          in0_valid, in0_ready, in1_valid, in1_ready;
  logic          overflow0_event, overflow1_event;
  ingress_beat_t in0_beat, in1_beat;

  tm_ingress_port #(.PORT(0)) u_port0 (
    .rx_clk         (rgmii0_rxc),
    .rx_rst         (rgmii0_rx_rst),
    .rx_config_rst  (rgmii0_rx_board_rst),
    .rgmii_rxd      (rgmii0_rxd),
    .rgmii_rx_ctl   (rgmii0_rx_ctl),
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .config_rst     (sys_board_rst),
    .beat_valid     (in0_valid),
    .beat_ready     (in0_ready),
    .beat_data      (in0_beat),
    .bus_req_valid  (bus_req_valid),
    .bus_req_write  (bus_req_write),
    .bus_req_addr   (bus_req_addr),
    .bus_req_wdata  (bus_req_wdata),
    .bus_resp_valid (port0_resp_valid),
    .bus_resp_rdata (port0_resp_rdata),
    .delay_setting  (delay_setting0),
    .delay_write    (delay_write[0]),
    .delay_taps     (delay_taps0),
    .delay_moving   (delay_moving[0]),
    .overflow_event (overflow0_event)
  );

  tm_ingress_port #(.PORT(1)) u_port1 (
    .rx_clk         (rgmii1_rxc),
    .rx_rst         (rgmii1_rx_rst),
    .rx_config_rst  (rgmii1_rx_board_rst),
    .rgmii_rxd      (rgmii1_rxd),
    .rgmii_rx_ctl   (rgmii1_rx_ctl),
    .sys_clk        (sys_clk),
    .sys_rst        (sys_rst),
    .config_rst     (sys_board_rst),
    .beat_valid     (in1_valid),
    .beat_ready     (in1_ready),
    .beat_data      (in1_beat),
    .bus_req_valid  (bus_req_valid),
    .bus_req_write  (bus_req_write),
    .bus_req_addr   (bus_req_addr),
    .bus_req_wdata  (bus_req_wdata),
    .bus_resp_valid (port1_resp_valid),
    .bus_resp_rdata (port1_resp_rdata),
    .delay_setting  (delay_setting1),
    .delay_write    (delay_write[1]),
    .delay_taps     (delay_taps1),
    .delay_moving   (delay_moving[1]),
    .overflow_event (overflow1_event)
  );

  // Ethernet transmit, idle
  tm_rgmii_tx_idle u_tx0 (
    .sys_clk      (sys_clk),
    .sys_rst      (sys_rst),
    .rgmii_txc    (rgmii0_txc),
    .rgmii_txd    (rgmii0_txd),
    .rgmii_tx_ctl (rgmii0_tx_ctl)
  );

  tm_rgmii_tx_idle u_tx1 (
    .sys_clk      (sys_clk),
    .sys_rst      (sys_rst),
    .rgmii_txc    (rgmii1_txc),
    .rgmii_txd    (rgmii1_txd),
    .rgmii_tx_ctl (rgmii1_tx_ctl)
  );

  // Buffer manager and SDRAM controllers
  logic                    buffer_ev_valid, buffer_ev_ready;
  shell_event_t            buffer_ev_data;
  logic                    buffer_disp_valid, buffer_disp_ready;
  dispatch_t               buffer_disp_data;
  logic                    buffer_rd_valid;
  logic [CHANNEL_BITS-1:0] buffer_rd_channel;
  read_word_t              buffer_rd_word;
  logic                    buffer_reads_idle;
  logic [14:0]             desc_free;
  logic                    buffer_ready;

  tm_buffer u_buffer (
    .sys_clk           (sys_clk),
    .sys_rst           (sys_rst),
    .in0_valid         (in0_valid),
    .in0_ready         (in0_ready),
    .in0_beat          (in0_beat),
    .in1_valid         (in1_valid),
    .in1_ready         (in1_ready),
    .in1_beat          (in1_beat),
    .cfg_reserve       (admission_reserve),
    .cfg_queue_limit   (flow_queue_limit),
    .rd_valid          (buffer_rd_valid),
    .rd_channel        (buffer_rd_channel),
    .rd_word           (buffer_rd_word),
    .reads_idle        (buffer_reads_idle),
    .desc_free         (desc_free),
    .ready             (buffer_ready),
    .sched_clk         (sched_clk),
    .sched_rst         (sched_rst),
    .ev_valid          (buffer_ev_valid),
    .ev_ready          (buffer_ev_ready),
    .ev_data           (buffer_ev_data),
    .disp_valid        (buffer_disp_valid),
    .disp_ready        (buffer_disp_ready),
    .disp_data         (buffer_disp_data),
    .sdram_a_clk       (sdram_a_clk),
    .sdram_a_cke       (sdram_a_cke),
    .sdram_a_cs_n      (sdram_a_cs_n),
    .sdram_a_ras_n     (sdram_a_ras_n),
    .sdram_a_cas_n     (sdram_a_cas_n),
    .sdram_a_we_n      (sdram_a_we_n),
    .sdram_a_ba        (sdram_a_ba),
    .sdram_a_addr      (sdram_a_addr),
    .sdram_a_dqm       (sdram_a_dqm),
    .sdram_a_dq        (sdram_a_dq),
    .sdram_b_clk       (sdram_b_clk),
    .sdram_b_cke       (sdram_b_cke),
    .sdram_b_cs_n      (sdram_b_cs_n),
    .sdram_b_ras_n     (sdram_b_ras_n),
    .sdram_b_cas_n     (sdram_b_cas_n),
    .sdram_b_we_n      (sdram_b_we_n),
    .sdram_b_ba        (sdram_b_ba),
    .sdram_b_addr      (sdram_b_addr),
    .sdram_b_dqm       (sdram_b_dqm),
    .sdram_b_dq        (sdram_b_dq)
  );

  // Credit receiver
  logic        credit_rx_valid, credit_rx_clock_ok;
  credit_msg_t credit_rx_data;
  logic [15:0] credit_good_gray, credit_bad_gray;

  tm_credit_rx u_credit (
    .credit_clk      (credit_clk),
    .credit_rst      (credit_rst),
    .credit_lane     (credit_lane),
    .sched_clk       (sched_clk),
    .sched_rst       (sched_rst),
    .credit_valid    (credit_rx_valid),
    .credit_data     (credit_rx_data),
    .credit_clock_ok (credit_rx_clock_ok),
    .good_count      (credit_good_gray),
    .bad_count       (credit_bad_gray)
  );

  // Egress serializer
  logic [23:0] link_word_q;

  tm_lvds_tx u_lvds (
    .egress_clk     (egress_clk),
    .edge_clk       (edge_clk),
    .egress_rst     (egress_rst),
    .link_word      (link_word_q),
    .egress_data    (egress_data),
    .egress_clk_out (egress_clk_out)
  );

  // Boundary, sched_clk
  tm_reg_slice #(.WIDTH($bits(shell_event_t))) u_event_slice (
    .clk       (sched_clk),
    .rst       (sched_rst),
    .in_valid  (buffer_ev_valid),
    .in_ready  (buffer_ev_ready),
    .in_data   (buffer_ev_data),
    .out_valid (ev_valid),
    .out_ready (ev_ready),
    .out_data  (ev_data)
  );

  tm_reg_slice #(.WIDTH($bits(dispatch_t))) u_dispatch_slice (
    .clk       (sched_clk),
    .rst       (sched_rst),
    .in_valid  (disp_valid),
    .in_ready  (disp_ready),
    .in_data   (disp_data),
    .out_valid (buffer_disp_valid),
    .out_ready (buffer_disp_ready),
    .out_data  (buffer_disp_data)
  );

  always_ff @(posedge sched_clk) begin
    if (sched_rst) begin
      credit_valid    <= 1'b0;
      credit_clock_ok <= 1'b0;
    end else begin
      credit_valid    <= credit_rx_valid;
      credit_clock_ok <= credit_rx_clock_ok;
    end
    credit_data <= credit_rx_data;
  end

  // Boundary, sys_clk
  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      rd_valid        <= 1'b0;
      reads_idle      <= 1'b0;
      reg_req_valid   <= 1'b0;
      core_resp_valid <= 1'b0;
    end else begin
      rd_valid        <= buffer_rd_valid;
      reads_idle      <= buffer_reads_idle;
      reg_req_valid   <= core_req_valid;
      core_resp_valid <= reg_resp_valid;
    end
    rd_channel      <= buffer_rd_channel;
    rd_word         <= buffer_rd_word;
    reg_req_write   <= core_req_write;
    reg_req_addr    <= core_req_addr;
    reg_req_wdata   <= core_req_wdata;
    core_resp_rdata <= reg_resp_rdata;
  end

  // Boundary, egress_clk
  always_ff @(posedge egress_clk) begin
    if (egress_rst) link_word_q <= {3{LINK_IDLE}};
    else            link_word_q <= link_word;
  end

  // Credit counters into sys_clk
  // The receiver changes each gray count at most once per message, so a plain two-flop
  // synchronizer per bit is safe and the decoded value is never off by more than one.
  (* async_reg = "true" *) logic [15:0] good_meta, good_sync, bad_meta, bad_sync;

  always_ff @(posedge sys_clk) begin
    good_meta <= credit_good_gray;
    good_sync <= good_meta;
    bad_meta  <= credit_bad_gray;
    bad_sync  <= bad_meta;
  end

  // Decode each byte on its own, then fold the upper byte's parity into the lower one a cycle
  // later. The whole word in one cycle is a 16-deep XOR chain, which was the worst sys_clk path
  // of one routed seed.
  function automatic logic [7:0] gray_to_binary(input logic [7:0] gray);
    logic [7:0] binary;
    binary[7] = gray[7];
    for (int i = 6; i >= 0; i--) binary[i] = binary[i+1] ^ gray[i];
    return binary;
  endfunction

  logic [7:0] good_high, good_low, bad_high, bad_low;

  always_ff @(posedge sys_clk) begin
    good_high <= gray_to_binary(good_sync[15:8]);
    good_low  <= gray_to_binary(good_sync[7:0]);
    bad_high  <= gray_to_binary(bad_sync[15:8]);
    bad_low   <= gray_to_binary(bad_sync[7:0]);

    credit_message_count <= {16'd0, good_high, good_low ^ {8{good_high[0]}}};
    credit_error_count   <= {16'd0, bad_high, bad_low ^ {8{bad_high[0]}}};
  end

  // Status register and board outputs
  logic credit_ok_sys;

  tm_sync_bit u_credit_ok_sync (.clk(sys_clk), .rst(sys_board_rst), .in(credit_rx_clock_ok), .out(credit_ok_sys));

  always_ff @(posedge sys_clk) begin
    status <= {1'b0, desc_free, 11'd0, buffer_reads_idle, buffer_ready, credit_ok_sys,
               pll_b_locked, pll_a_locked};
  end

  // Interrupt sources
  // Each source becomes a one-cycle pulse here. The PLL sources come as pulses from the
  // clocking and run on the board reset alone, because a loss of PLL A lock resets
  // everything else in sys_clk. The error count decode has no reset, so it is compared only
  // once the credit clock has been present long enough to fill it.
  logic        unconfigured_sched, unconfigured_sys;
  logic        credit_ok_last, unconfigured_last;
  logic        pool_low, pool_low_last;
  logic [3:0]  credit_ok_age;
  logic [15:0] credit_error_last;

  always_ff @(posedge sched_clk) begin
    if (sched_rst) unconfigured_sched <= 1'b0;
    else           unconfigured_sched <= unconfigured_seen;
  end

  tm_sync_bit u_unconfigured_sync (.clk(sys_clk), .rst(sys_board_rst), .in(unconfigured_sched), .out(unconfigured_sys));

  always_ff @(posedge sys_clk) begin
    credit_ok_last    <= credit_ok_sys;
    credit_ok_age     <= credit_ok_sys ? {credit_ok_age[2:0], 1'b1} : 4'd0;
    credit_error_last <= credit_error_count[15:0];
    unconfigured_last <= unconfigured_sys;
    pool_low          <= buffer_ready && pool_threshold != 15'd0 && desc_free < pool_threshold;
    pool_low_last     <= pool_low;

    if (sys_pin_rst) irq_events[3:2] <= '0;
    else             irq_events[3:2] <= {pll_b_lost, pll_a_lost};

    if (sys_board_rst) begin
      {irq_events[8:4], irq_events[1:0]} <= '0;
    end else begin
      irq_events[0] <= credit_ok_last && !credit_ok_sys;
      irq_events[1] <= !credit_ok_last && credit_ok_sys;
      irq_events[4] <= pool_low && !pool_low_last;
      irq_events[5] <= overflow0_event;
      irq_events[6] <= overflow1_event;
      irq_events[7] <= credit_ok_age[3] && credit_error_count[15:0] != credit_error_last;
      irq_events[8] <= unconfigured_sys && !unconfigured_last;
    end
  end

  assign led[0] = pll_a_locked && pll_b_locked && buffer_ready;
  assign led[1] = credit_ok_sys;
endmodule
