// Shell register block. It answers the shell's own registers, passes flow table and
// counter accesses to the ingress ports and flash accesses to the flash controller, and
// forwards every other address to the core.
// One access is in progress at a time, and an access that gets no answer in 96 cycles
// reads 0xDEADBEEF, so the SPI master never waits on a core that is in reset. Requests are
// registered and decoded on the way in, because the SPI port and the MDIO master sit far apart,
// and every answer and MDIO signal is registered at its input, so that each route between
// units runs from a flop into at most one LUT.
module tm_shell_regs (
  input  logic        sys_clk,
  input  logic        sys_rst,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [15:0] req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,

  output logic        bus_req_valid,
  output logic        bus_req_write,
  output logic [15:0] bus_req_addr,
  output logic [31:0] bus_req_wdata,
  input  logic        port0_resp_valid,
  input  logic [31:0] port0_resp_rdata,
  input  logic        port1_resp_valid,
  input  logic [31:0] port1_resp_rdata,

  output logic        reg_req_valid,
  output logic        reg_req_write,
  output logic [15:0] reg_req_addr,
  output logic [31:0] reg_req_wdata,
  input  logic        reg_resp_valid,
  input  logic [31:0] reg_resp_rdata,

  output logic        flash_req_valid,
  output logic        flash_req_write,
  output logic [7:0]  flash_req_addr,
  output logic [31:0] flash_req_wdata,
  input  logic        flash_resp_valid,
  input  logic [31:0] flash_resp_rdata,

  output logic [5:0]  domain_reset_request,
  output logic [13:0] admission_reserve,
  output logic [13:0] flow_queue_limit,
  input  logic [31:0] status_in,
  input  logic [31:0] credit_message_count,
  input  logic [31:0] credit_error_count,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i,
  output logic        phy_rst_n,

  output logic [6:0]  delay_setting0,
  output logic [6:0]  delay_setting1,
  output logic [1:0]  delay_write,
  input  logic [6:0]  delay_taps0,
  input  logic [6:0]  delay_taps1,
  input  logic [1:0]  delay_moving,

  input  logic        irq_rst,
  input  logic [8:0]  irq_events,
  output logic [14:0] pool_threshold,
  output logic        irq_n
);
  localparam logic [31:0] SHELL_ID  = 32'h544D_0001;
  localparam logic [31:0] NO_ANSWER = 32'hDEAD_BEEF;
  // Longer than the 60 cycles of a core read, shorter than the 24 SCK periods before the SPI
  // port can send its next request, so an unanswered write never holds up the next access
  localparam int          TIMEOUT   = 96;

  localparam logic [13:0] RESERVE_DEFAULT     = 14'd256;
  localparam logic [13:0] QUEUE_LIMIT_DEFAULT = 14'd1024;
  localparam logic [6:0]  DELAY_DEFAULT       = 7'd46;
  localparam logic [8:0]  MASK_DEFAULT        = 9'h1FF;

  // MDIO master
  logic        mdio_start, mdio_busy;
  logic [15:0] mdio_rdata;
  logic        phy_hold;
  logic        mdio_busy_q;
  logic [15:0] mdio_rdata_q;

  // Answers of the units, registered
  logic        port0_valid_q, port1_valid_q, core_valid_q, flash_valid_q;
  logic [31:0] port0_rdata_q, port1_rdata_q, core_rdata_q, flash_rdata_q;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      port0_valid_q <= 1'b0;
      port1_valid_q <= 1'b0;
      core_valid_q  <= 1'b0;
      flash_valid_q <= 1'b0;
    end else begin
      port0_valid_q <= port0_resp_valid;
      port1_valid_q <= port1_resp_valid;
      core_valid_q  <= reg_resp_valid;
      flash_valid_q <= flash_resp_valid;
    end
    port0_rdata_q <= port0_resp_rdata;
    port1_rdata_q <= port1_resp_rdata;
    core_rdata_q  <= reg_resp_rdata;
    flash_rdata_q <= flash_resp_rdata;
    mdio_busy_q   <= mdio_busy;
    mdio_rdata_q  <= mdio_rdata;
  end

  // Flash registers 0x0060 to 0x0066 and the page buffer 0x0080 to 0x00BF
  function automatic logic flash_range(input logic [15:0] addr);
    return addr[15:8] == 8'h00 && ((addr[7:3] == 5'b01100 && addr[2:0] != 3'd7) || addr[7:6] == 2'b10);
  endfunction

  // Request stage
  logic        request_valid, request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;
  logic        local_hit, port_hit, flash_hit, mdio_command;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) request_valid <= 1'b0;
    else         request_valid <= req_valid;
    request_write <= req_write;
    request_addr  <= req_addr;
    request_wdata <= req_wdata;
    local_hit     <= req_addr[15:8] == 8'h00 && !(req_addr[7:5] == 3'b001) && !flash_range(req_addr);
    port_hit      <= (req_addr[15:8] == 8'h00 && req_addr[7:5] == 3'b001) ||
                     req_addr[15:13] == 3'b010;
    flash_hit     <= flash_range(req_addr);
    mdio_command  <= req_write && req_addr[7:0] == 8'h18 && req_wdata[31];
  end

  tm_mdio u_mdio (
    .clk      (sys_clk),
    .rst      (sys_rst),
    .start    (mdio_start),
    .read     (request_wdata[26]),
    .phy      (request_wdata[25:21]),
    .register (request_wdata[20:16]),
    .wdata    (request_wdata[15:0]),
    .busy     (mdio_busy),
    .rdata    (mdio_rdata),
    .mdc      (mdc),
    .mdio_o   (mdio_o),
    .mdio_oe  (mdio_oe),
    .mdio_i   (mdio_i)
  );

  always_ff @(posedge sys_clk) phy_rst_n <= !(sys_rst || phy_hold);

  // Access sequencing
  logic        busy, to_core, to_flash;
  logic [6:0]  wait_count;
  logic [31:0] scratch;
  logic [8:0]  irq_status, irq_mask;
  logic [6:0]  delay_taps_q0, delay_taps_q1;
  logic [1:0]  delay_moving_q;
  logic        local_write;

  assign local_write = request_valid && !busy && local_hit && request_write;

  always_ff @(posedge sys_clk) begin
    delay_taps_q0  <= delay_taps0;
    delay_taps_q1  <= delay_taps1;
    delay_moving_q <= delay_moving;
  end

  // Interrupts
  // These registers reset with the board reset alone, not with a loss of PLL A lock, so the
  // status of that loss survives it. A source that fires in the cycle of a clearing write
  // stays set.
  always_ff @(posedge sys_clk) begin
    if (irq_rst) begin
      irq_status     <= '0;
      irq_mask       <= MASK_DEFAULT;
      pool_threshold <= '0;
      irq_n          <= 1'b1;
    end else begin
      irq_status <= (irq_status & ~((local_write && request_addr[7:0] == 8'h48) ?
                                    request_wdata[8:0] : 9'd0)) | irq_events;
      if (local_write && request_addr[7:0] == 8'h49) irq_mask       <= request_wdata[8:0];
      if (local_write && request_addr[7:0] == 8'h4A) pool_threshold <= request_wdata[14:0];
      irq_n <= (irq_status & ~irq_mask) == '0;
    end
  end

  // The start leaves a flop a cycle after the command, while its operands still hold in the
  // request stage
  always_ff @(posedge sys_clk) begin
    if (sys_rst) mdio_start <= 1'b0;
    else         mdio_start <= request_valid && !busy && local_hit && mdio_command;
  end

  always_ff @(posedge sys_clk) begin
    resp_valid           <= 1'b0;
    bus_req_valid        <= 1'b0;
    reg_req_valid        <= 1'b0;
    flash_req_valid      <= 1'b0;
    domain_reset_request <= '0;
    delay_write          <= '0;

    if (sys_rst) begin
      busy              <= 1'b0;
      to_core           <= 1'b0;
      to_flash          <= 1'b0;
      wait_count        <= '0;
      resp_rdata        <= '0;
      scratch           <= '0;
      phy_hold          <= 1'b0;
      admission_reserve <= RESERVE_DEFAULT;
      flow_queue_limit  <= QUEUE_LIMIT_DEFAULT;
      delay_setting0    <= DELAY_DEFAULT;
      delay_setting1    <= DELAY_DEFAULT;
      bus_req_write     <= 1'b0;
      bus_req_addr      <= '0;
      bus_req_wdata     <= '0;
      reg_req_write     <= 1'b0;
      reg_req_addr      <= '0;
      reg_req_wdata     <= '0;
      flash_req_write   <= 1'b0;
      flash_req_addr    <= '0;
      flash_req_wdata   <= '0;
    end else if (!busy) begin
      if (request_valid && local_hit) begin
        resp_valid <= 1'b1;
        resp_rdata <= '0;
        if (request_write) begin
          case (request_addr[7:0])
            8'h01: scratch              <= request_wdata;
            8'h08: domain_reset_request <= request_wdata[5:0];
            8'h10: admission_reserve    <= request_wdata[13:0];
            8'h11: flow_queue_limit     <= request_wdata[13:0];
            8'h19: phy_hold             <= request_wdata[0];
            8'h40: begin
              delay_setting0 <= request_wdata[6:0];
              delay_write[0] <= 1'b1;
            end
            8'h41: begin
              delay_setting1 <= request_wdata[6:0];
              delay_write[1] <= 1'b1;
            end
            default: ;
          endcase
        end else begin
          case (request_addr[7:0])
            8'h00: resp_rdata <= SHELL_ID;
            8'h01: resp_rdata <= scratch;
            8'h02: resp_rdata <= status_in;
            8'h10: resp_rdata <= {18'd0, admission_reserve};
            8'h11: resp_rdata <= {18'd0, flow_queue_limit};
            8'h18: resp_rdata <= {mdio_busy_q, 15'd0, mdio_rdata_q};
            8'h19: resp_rdata <= {31'd0, phy_hold};
            8'h1C: resp_rdata <= credit_message_count;
            8'h1D: resp_rdata <= credit_error_count;
            8'h40: resp_rdata <= {delay_moving_q[0], 8'd0, delay_taps_q0, 9'd0, delay_setting0};
            8'h41: resp_rdata <= {delay_moving_q[1], 8'd0, delay_taps_q1, 9'd0, delay_setting1};
            8'h48: resp_rdata <= {23'd0, irq_status};
            8'h49: resp_rdata <= {23'd0, irq_mask};
            8'h4A: resp_rdata <= {17'd0, pool_threshold};
            default: ;
          endcase
        end
      end else if (request_valid && flash_hit) begin
        busy            <= 1'b1;
        to_core         <= 1'b0;
        to_flash        <= 1'b1;
        wait_count      <= '0;
        flash_req_valid <= 1'b1;
        flash_req_write <= request_write;
        flash_req_addr  <= request_addr[7:0];
        flash_req_wdata <= request_wdata;
      end else if (request_valid && port_hit) begin
        busy          <= 1'b1;
        to_core       <= 1'b0;
        to_flash      <= 1'b0;
        wait_count    <= '0;
        bus_req_valid <= 1'b1;
        bus_req_write <= request_write;
        bus_req_addr  <= request_addr;
        bus_req_wdata <= request_wdata;
      end else if (request_valid) begin
        busy          <= 1'b1;
        to_core       <= 1'b1;
        to_flash      <= 1'b0;
        wait_count    <= '0;
        reg_req_valid <= 1'b1;
        reg_req_write <= request_write;
        reg_req_addr  <= request_addr;
        reg_req_wdata <= request_wdata;
      end
    end else begin
      wait_count <= wait_count + 1'b1;
      if (to_flash ? flash_valid_q : to_core ? core_valid_q : (port0_valid_q || port1_valid_q)) begin
        busy       <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= to_flash ? flash_rdata_q : to_core ? core_rdata_q :
                      (port0_valid_q ? port0_rdata_q : port1_rdata_q);
      end else if (wait_count == 7'(TIMEOUT - 1)) begin
        busy       <= 1'b0;
        resp_valid <= 1'b1;
        resp_rdata <= NO_ANSWER;
      end
    end
  end
endmodule
