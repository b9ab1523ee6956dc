// Clock frequencies, domain reset pulses and lock loss interrupts of tm_clocking
`timescale 1ns / 1ps
module tm_clocking_tb;
  logic clk_125 = 1'b0;
  logic rgmii0_rx_clk = 1'b0;
  logic rgmii1_rx_clk = 1'b0;
  logic credit_clk = 1'b0;
  logic rst_n = 1'b1;
  logic [5:0] domain_reset = '0;

  logic sys_clk, edge_clk, egress_clk, sched_clk;
  logic rgmii0_rx_rst, rgmii1_rx_rst, sys_rst, sys_board_rst, sys_pin_rst;
  logic rgmii0_rx_board_rst, rgmii1_rx_board_rst;
  logic sched_rst, egress_rst, credit_rst;
  logic pll_a_locked, pll_b_locked, pll_a_lost, pll_b_lost;

  always #4.0   clk_125 = !clk_125;
  always #4.004 rgmii0_rx_clk = !rgmii0_rx_clk;
  always #3.996 rgmii1_rx_clk = !rgmii1_rx_clk;
  always #8.0   credit_clk = !credit_clk;

  tm_clocking dut (.*);

  // Shell register file, reset and interrupts wired as in tm_shell
  logic        req_valid = 1'b0, req_write = 1'b0;
  logic [15:0] req_addr = '0;
  logic [31:0] req_wdata = '0;
  logic        resp_valid;
  logic [31:0] resp_rdata;
  logic        mdc, mdio_o, mdio_oe, phy_rst_n, irq_n;
  logic [5:0]  domain_reset_request;
  logic [13:0] admission_reserve, flow_queue_limit;
  logic [6:0]  delay_setting0, delay_setting1;
  logic [1:0]  delay_write;
  logic [14:0] pool_threshold;

  tm_shell_regs u_regs (
    .sys_clk (sys_clk), .sys_rst (sys_board_rst),
    .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .resp_valid (resp_valid), .resp_rdata (resp_rdata),
    .bus_req_valid (), .bus_req_write (), .bus_req_addr (), .bus_req_wdata (),
    .port0_resp_valid (1'b0), .port0_resp_rdata ('0), .port1_resp_valid (1'b0), .port1_resp_rdata ('0),
    .reg_req_valid (), .reg_req_write (), .reg_req_addr (), .reg_req_wdata (),
    .reg_resp_valid (1'b0), .reg_resp_rdata ('0),
    .flash_req_valid (), .flash_req_write (), .flash_req_addr (), .flash_req_wdata (),
    .flash_resp_valid (1'b0), .flash_resp_rdata ('0),
    .domain_reset_request (domain_reset_request),
    .admission_reserve (admission_reserve), .flow_queue_limit (flow_queue_limit),
    .status_in ('0), .credit_message_count ('0), .credit_error_count ('0),
    .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (1'b1), .phy_rst_n (phy_rst_n),
    .delay_setting0 (delay_setting0), .delay_setting1 (delay_setting1), .delay_write (delay_write),
    .delay_taps0 (7'd46), .delay_taps1 (7'd46), .delay_moving (2'b00),
    .irq_rst (sys_pin_rst), .irq_events ({5'd0, pll_b_lost, pll_a_lost, 2'd0}),
    .pool_threshold (pool_threshold), .irq_n (irq_n)
  );

  integer errors = 0;
  integer fault;

  task automatic fail(input string message);
    begin
      $display("FAIL: %s at %0t", message, $time);
      errors = errors + 1;
    end
  endtask

  // Period of a clock over 64 cycles
  task automatic check_period(input string name, input integer which, input real expected);
    real start, period;
    begin
      case (which)
        0: begin @(posedge sys_clk);           start = $realtime; repeat (64) @(posedge sys_clk); end
        2: begin @(posedge edge_clk);          start = $realtime; repeat (64) @(posedge edge_clk); end
        3: begin @(posedge egress_clk);        start = $realtime; repeat (64) @(posedge egress_clk); end
        default: begin @(posedge sched_clk);   start = $realtime; repeat (64) @(posedge sched_clk); end
      endcase
      period = ($realtime - start) / 64.0;
      $display("%s period %0.4f ns", name, period);
      if (period < expected * 0.999 || period > expected * 1.001) fail({name, " period"});
    end
  endtask

  // Reset cycles counted in every domain while armed
  logic   armed = 1'b0;
  integer held [6];
  integer board_held = 0;

  always @(posedge rgmii0_rx_clk) if (armed && rgmii0_rx_board_rst) board_held = board_held + 1;
  always @(posedge rgmii1_rx_clk) if (armed && rgmii1_rx_board_rst) board_held = board_held + 1;

  always @(posedge rgmii0_rx_clk) if (armed && rgmii0_rx_rst) held[0] = held[0] + 1;
  always @(posedge rgmii1_rx_clk) if (armed && rgmii1_rx_rst) held[1] = held[1] + 1;
  always @(posedge sys_clk)       if (armed && sys_rst)       held[2] = held[2] + 1;
  always @(posedge sched_clk)     if (armed && sched_rst)     held[3] = held[3] + 1;
  always @(posedge egress_clk)    if (armed && egress_rst)    held[4] = held[4] + 1;
  always @(posedge credit_clk)    if (armed && credit_rst)    held[5] = held[5] + 1;

  function automatic logic [5:0] all_resets();
    return {credit_rst, egress_rst, sched_rst, sys_rst, rgmii1_rx_rst, rgmii0_rx_rst};
  endfunction

  // One register request, held for 16 cycles of its own domain and no other
  task automatic check_pulse(input integer bit_index);
    begin
      for (int k = 0; k < 6; k++) held[k] = 0;
      armed = 1'b1;
      @(posedge sys_clk);
      domain_reset[bit_index] <= 1'b1;
      @(posedge sys_clk);
      domain_reset[bit_index] <= 1'b0;
      #2000;
      armed = 1'b0;
      $display("domain %0d reset held %0d cycles", bit_index, held[bit_index]);
      for (int k = 0; k < 6; k++) begin
        if (k == bit_index && held[k] != 16)
          fail($sformatf("domain %0d reset held %0d cycles", k, held[k]));
        if (k != bit_index && held[k] != 0)
          fail($sformatf("request %0d reset domain %0d", bit_index, k));
      end
    end
  endtask

  // One access to the shell register file
  task automatic reg_access(input logic write, input logic [15:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    integer waited;
    begin
      @(posedge sys_clk);
      req_valid <= 1'b1;
      req_write <= write;
      req_addr  <= addr;
      req_wdata <= wdata;
      @(posedge sys_clk);
      req_valid <= 1'b0;
      waited = 0;
      while (!resp_valid && waited < 200) begin
        @(posedge sys_clk);
        waited = waited + 1;
      end
      if (!resp_valid) fail($sformatf("no answer from register %04h", addr));
      rdata = resp_rdata;
    end
  endtask

  // Lock drops of PLL A and PLL B, each from its start time for its length (0 for none).
  // The PLL model stops its outputs while LOCK is low, so sys_clk stops with a drop of PLL A
  // lock, and a drop of PLL B lock must outlast it to be sampled.
  task automatic lock_drop(input string name, input real a_start, input real a_length,
                           input real b_start, input real b_length);
    logic [31:0] value, want;
    begin
      reg_access(1'b1, 16'h0048, 32'h1FF, value);
      reg_access(1'b1, 16'h0010, 32'd300, value);
      board_held = 0;
      armed = 1'b1;
      @(posedge sys_clk);
      #2;
      fork
        if (a_length > 0.0) begin
          #(a_start) force dut.u_pll_a.LOCK = 1'b0;
          #(a_length) release dut.u_pll_a.LOCK;
        end
        if (b_length > 0.0) begin
          #(b_start) force dut.u_pll_b.LOCK = 1'b0;
          #(b_length) release dut.u_pll_b.LOCK;
        end
      join
      #2000;
      wait (!sys_board_rst && !sys_rst && !sched_rst && !egress_rst);
      armed = 1'b0;
      repeat (4) @(posedge sys_clk);
      want = {28'd0, b_length > 0.0, a_length > 0.0, 2'd0};
      reg_access(1'b0, 16'h0048, 32'd0, value);
      $display("%s: interrupt status %03h", name, value);
      if (value !== want) fail($sformatf("%s: interrupt status %03h, want %03h", name, value, want));
      reg_access(1'b0, 16'h0010, 32'd0, value);
      if (value !== ((a_length > 0.0) ? 32'd256 : 32'd300))
        fail($sformatf("%s: admission reserve %0d after the drop", name, value));
      if (board_held != 0) fail($sformatf("%s: receive board reset asserted", name));
    end
  endtask

  // Planted faults: 1 takes bit 2 from the sampled lock, 2 keeps bit 3 off during the
  // register file's reset, 3 puts the receive board reset of port 0 on the domain reset
  logic lock_a_last;
  wire  sampled_a_lost = lock_a_last && !pll_a_locked;
  wire  held_b_lost = dut.lock_b_last && !pll_b_locked && !sys_board_rst;

  always @(posedge sys_clk) lock_a_last <= pll_a_locked;

  initial begin
    if (!$value$plusargs("fault=%d", fault)) fault = 0;
    if (fault == 1) force dut.pll_a_lost = sampled_a_lost;
    if (fault == 2) force dut.pll_b_lost = held_b_lost;
    if (fault == 3) force dut.rgmii0_rx_board_rst = rgmii0_rx_rst;
  end

  initial begin
    #1   rst_n = 1'b0;
    #50  if (rgmii0_rx_board_rst !== 1'b1 || rgmii1_rx_board_rst !== 1'b1) fail("receive board reset not asserted");
    #50  rst_n = 1'b1;

    // Every domain leaves reset after lock
    fork
      begin
        wait (!sys_rst && !sched_rst && !egress_rst && !rgmii0_rx_rst && !rgmii1_rx_rst && !credit_rst);
      end
      begin
        #20000 fail("resets still asserted");
      end
    join_any
    disable fork;
    if (all_resets() !== 6'b0 || sys_board_rst !== 1'b0 || sys_pin_rst !== 1'b0 ||
        rgmii0_rx_board_rst !== 1'b0 || rgmii1_rx_board_rst !== 1'b0)
      fail("reset unknown after release");
    if (pll_a_locked !== 1'b1 || pll_b_locked !== 1'b1) fail("lock status");

    check_period("sys_clk", 0, 8.0);
    check_period("edge_clk", 2, 4.0);
    check_period("egress_clk", 3, 8.0);
    check_period("sched_clk", 4, 1000.0 / 90.0);

    // Divided clock rises with the edge clock
    @(posedge egress_clk);
    if (!edge_clk) fail("egress_clk not aligned to edge_clk");

    for (int k = 0; k < 6; k++) begin
      board_held = 0;
      check_pulse(k);
      if (board_held != 0) fail($sformatf("request %0d asserted a receive board reset", k));
    end

    // Interrupt bits 2 and 3 through lock drops of either PLL
    lock_drop("PLL A 5 ns", 0.0, 5.0, 0.0, 0.0);
    lock_drop("PLL A 2 us", 0.0, 2000.0, 0.0, 0.0);
    lock_drop("PLL B 2 us", 0.0, 0.0, 0.0, 2000.0);
    lock_drop("both in one cycle", 0.0, 2000.0, 0.0, 4000.0);
    lock_drop("A, then B 3 cycles later", 0.0, 2000.0, 24.0, 4000.0);
    lock_drop("B, then A 3 cycles later", 24.0, 2000.0, 0.0, 4000.0);

    if (errors == 0) $display("PASS tm_clocking");
    else $display("FAIL tm_clocking, %0d errors", errors);
    $finish;
  end
endmodule
