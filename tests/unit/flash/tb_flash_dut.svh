// Shell register block and flash controller as the shell joins them, less the three register
// stages each way, which only delay the accesses
logic        bus_req_valid, bus_req_write, reg_req_valid, reg_req_write;
logic [15:0] bus_req_addr, reg_req_addr;
logic [31:0] bus_req_wdata, reg_req_wdata;
logic        flash_req_valid, flash_req_write, flash_resp_valid;
logic [7:0]  flash_req_addr;
logic [31:0] flash_req_wdata, flash_resp_rdata;
logic [5:0]  domain_reset_request;
logic [13:0] admission_reserve, flow_queue_limit;
logic        mdc, mdio_o, mdio_oe, phy_rst_n, irq_n;
logic [6:0]  delay_setting0, delay_setting1;
logic [1:0]  delay_write;
logic [14:0] pool_threshold;

tm_shell_regs u_regs (
  .sys_clk (sys_clk), .sys_rst (board_rst),
  .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
  .resp_valid (resp_valid), .resp_rdata (resp_rdata),
  .bus_req_valid (bus_req_valid), .bus_req_write (bus_req_write), .bus_req_addr (bus_req_addr),
  .bus_req_wdata (bus_req_wdata),
  .port0_resp_valid (1'b0), .port0_resp_rdata (32'd0), .port1_resp_valid (1'b0), .port1_resp_rdata (32'd0),
  .reg_req_valid (reg_req_valid), .reg_req_write (reg_req_write), .reg_req_addr (reg_req_addr),
  .reg_req_wdata (reg_req_wdata), .reg_resp_valid (1'b0), .reg_resp_rdata (32'd0),
  .flash_req_valid (flash_req_valid), .flash_req_write (flash_req_write), .flash_req_addr (flash_req_addr),
  .flash_req_wdata (flash_req_wdata), .flash_resp_valid (flash_resp_valid), .flash_resp_rdata (flash_resp_rdata),
  .domain_reset_request (domain_reset_request),
  .admission_reserve (admission_reserve), .flow_queue_limit (flow_queue_limit),
  .status_in (32'd0), .credit_message_count (32'd0), .credit_error_count (32'd0),
  .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (1'b1), .phy_rst_n (phy_rst_n),
  .delay_setting0 (delay_setting0), .delay_setting1 (delay_setting1), .delay_write (delay_write),
  .delay_taps0 (7'd46), .delay_taps1 (7'd46), .delay_moving (2'b00),
  .irq_rst (board_rst), .irq_events (9'd0), .pool_threshold (pool_threshold), .irq_n (irq_n)
);

tm_flash_ctrl u_ctrl (
  .clk (sys_clk), .rst (board_rst),
  .req_valid (flash_req_valid), .req_write (flash_req_write), .req_addr (flash_req_addr),
  .req_wdata (flash_req_wdata), .resp_valid (flash_resp_valid), .resp_rdata (flash_resp_rdata),
  .flash_clk (flash_sck), .flash_cs_n (flash_cs_n), .flash_mosi (flash_mosi), .flash_miso (flash_miso)
);

USRMCLK u_clock (.USRMCLKI (flash_sck), .USRMCLKTS (1'b0));

assign flash_wp_n = 1'b1;
assign flash_hold_n = 1'b1;
