`timescale 1ps/1ps
// Register accesses at the last refused and the first carried-out edge after a sched_clk reset
module tb_core_regs;
  import tm_pkg::*;

  localparam int          SCHED_PERIOD  = 11112;
  localparam int          SYS_PERIOD    = 8000;
  localparam int          EGRESS_PERIOD = 4000;
  localparam int          MARGIN        = 1000;
  localparam logic [31:0] NO_ANSWER     = 32'hDEAD_BEEF;
  localparam int          LAST_REFUSED  = CORE_FLOWS + 1;
  localparam int          FIRST_CARRIED = CORE_FLOWS + 2;

  // Clocks and resets
  logic sched_clk = 1'b0, sys_clk = 1'b0, egress_clk = 1'b0;
  logic sched_rst = 1'b1, sys_rst = 1'b1, egress_rst = 1'b1;

  always #(SCHED_PERIOD / 2)  sched_clk  = !sched_clk;
  always #(SYS_PERIOD / 2)    sys_clk    = !sys_clk;
  always #(EGRESS_PERIOD / 2) egress_clk = !egress_clk;

  // Design under test, idle apart from the register port
  logic        reg_req_valid = 1'b0, reg_req_write = 1'b0;
  logic [15:0] reg_req_addr  = '0;
  logic [31:0] reg_req_wdata = '0;
  logic        reg_resp_valid;
  logic [31:0] reg_resp_rdata;
  logic        ev_ready, disp_valid;
  dispatch_t   disp_data;
  logic [23:0] link_word;

  tm_core dut (
    .sched_clk       (sched_clk),
    .sched_rst       (sched_rst),
    .ev_valid        (1'b0),
    .ev_ready        (ev_ready),
    .ev_data         ('0),
    .disp_valid      (disp_valid),
    .disp_ready      (1'b1),
    .disp_data       (disp_data),
    .credit_valid    (1'b0),
    .credit_data     ('0),
    .credit_clock_ok (1'b1),
    .sys_clk         (sys_clk),
    .sys_rst         (sys_rst),
    .rd_valid        (1'b0),
    .rd_channel      ('0),
    .rd_word         ('0),
    .reads_idle      (1'b1),
    .reg_req_valid   (reg_req_valid),
    .reg_req_write   (reg_req_write),
    .reg_req_addr    (reg_req_addr),
    .reg_req_wdata   (reg_req_wdata),
    .reg_resp_valid  (reg_resp_valid),
    .reg_resp_rdata  (reg_resp_rdata),
    .egress_clk      (egress_clk),
    .egress_rst      (egress_rst),
    .link_word       (link_word)
  );

  // Edge numbering, edge 0 is the first rising edge with sched_rst low
  int      edge_number = -1;
  realtime edge_zero_time;
  int      taken_edge = -1;

  always @(posedge sched_clk) begin
    if (sched_rst) begin
      edge_number = -1;
    end else begin
      edge_number = edge_number + 1;
      if (edge_number == 0) edge_zero_time = $realtime;
    end
  end

  // The bench reads the bridge's take strobe only to prove that it aimed at the right edge
  always @(posedge sched_clk) begin
    if (!sched_rst && dut.u_regs.request_new) taken_edge = edge_number;
  end

  int failures = 0;
  int checks = 0;

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    checks++;
    if (seen !== expected) begin
      failures++;
      $display("FAIL %s: read 0x%08h, expected 0x%08h", what, seen, expected);
    end else begin
      $display("ok   %s: 0x%08h", what, seen);
    end
  endtask

  task automatic wait_answer(input string what, output logic [31:0] answer);
    answer = 'x;
    for (int cycle = 0; cycle < 200; cycle++) begin
      @(posedge sys_clk);
      if (reg_resp_valid) begin
        answer = reg_resp_rdata;
        return;
      end
    end
    failures++;
    $display("FAIL %s: no answer within 200 sys_clk cycles", what);
  endtask

  // One access presented to the port in the cycle ending at the next sys_clk edge
  task automatic present(input logic write, input logic [15:0] addr, input logic [31:0] wdata);
    reg_req_valid = 1'b1;
    reg_req_write = write;
    reg_req_addr  = addr;
    reg_req_wdata = wdata;
    @(posedge sys_clk);
    #(SYS_PERIOD / 2);
    reg_req_valid = 1'b0;
  endtask

  task automatic access(input string what, input logic write, input logic [15:0] addr,
                        input logic [31:0] wdata, output logic [31:0] answer);
    @(negedge sys_clk);
    present(write, addr, wdata);
    wait_answer(what, answer);
  endtask

  // The port registers the request at the first sys_clk edge and the bridge flips its toggle
  // at the second. We place that second edge at least a nanosecond clear of either sched_clk
  // edge around it, so the bridge takes the request at exactly the third sched_clk edge after
  // the toggle changes, as the register port section allows.
  task automatic access_at(input string what, input int target, input logic write,
                           input logic [15:0] addr, input logic [31:0] wdata,
                           output logic [31:0] answer);
    realtime window;
    realtime toggle_time;

    window = edge_zero_time + (target - 3) * SCHED_PERIOD;
    forever begin
      @(negedge sys_clk);
      toggle_time = $realtime + SYS_PERIOD / 2 + SYS_PERIOD;
      if (toggle_time > window + SCHED_PERIOD - MARGIN) begin
        failures++;
        $display("FAIL %s: edge %0d can no longer be aimed at", what, target);
        answer = 'x;
        return;
      end
      if (toggle_time > window + MARGIN) break;
    end

    taken_edge = -1;
    present(write, addr, wdata);
    wait_answer(what, answer);

    checks++;
    if (taken_edge != target) begin
      failures++;
      $display("FAIL %s: taken at edge %0d, aimed at edge %0d", what, taken_edge, target);
    end else begin
      $display("ok   %s: taken at edge %0d", what, taken_edge);
    end
  endtask

  // A sched_clk reset alone, released just after a rising edge
  task automatic sched_reset();
    @(posedge sched_clk);
    #MARGIN sched_rst = 1'b1;
    repeat (8) @(posedge sched_clk);
    #MARGIN sched_rst = 1'b0;
    @(posedge sched_clk);
    #MARGIN;
  endtask

  // Expected values
  localparam logic [15:0] REFUSED_FLOW = 16'h0123;
  localparam logic [15:0] CARRIED_FLOW = 16'h02A5;
  localparam logic [15:0] COUNTER_FLOW = 16'h0047;
`ifdef TM_VARIANT_B
  localparam logic [31:0] SETTINGS     = 32'h0036_1234;
  localparam logic [31:0] VARIANT_WORD = 32'h0400_0410;
`else
  localparam logic [31:0] SETTINGS     = 32'h0006_1234;
  localparam logic [31:0] VARIANT_WORD = 32'h0100_0820;
`endif

  logic [31:0] answer;

  initial begin
    repeat (4) @(posedge sys_clk);
    sys_rst    = 1'b0;
    egress_rst = 1'b0;

    $display("variant %s, CORE_FLOWS %0d, last refused edge %0d, first carried-out edge %0d",
             VARIANT_B ? "B" : "A", CORE_FLOWS, LAST_REFUSED, FIRST_CARRIED);

    // Flow configuration write refused
    sched_reset();
    access_at("config write at the last refused edge", LAST_REFUSED, 1'b1, 16'h8000 | REFUSED_FLOW,
              SETTINGS, answer);
    check("config write at the last refused edge", answer, NO_ANSWER);
    access("config read after the refused write", 1'b0, 16'h8000 | REFUSED_FLOW, '0, answer);
    check("config read after the refused write", answer, 32'h0);

    // Flow configuration write carried out
    sched_reset();
    access_at("config write at the first carried-out edge", FIRST_CARRIED, 1'b1,
              16'h8000 | CARRIED_FLOW, SETTINGS, answer);
    access("config read after the carried-out write", 1'b0, 16'h8000 | CARRIED_FLOW, '0, answer);
    check("config read after the carried-out write", answer, SETTINGS);
    access("config read of an unwritten flow", 1'b0, 16'h8000 | REFUSED_FLOW, '0, answer);
    check("config read of an unwritten flow", answer, 32'h0);

    // Core control register at both edges
    sched_reset();
    access_at("0x0104 read at the last refused edge", LAST_REFUSED, 1'b0, 16'h0104, '0, answer);
    check("0x0104 read at the last refused edge", answer, 32'h2);
    sched_reset();
    access_at("0x0104 read at the first carried-out edge", FIRST_CARRIED, 1'b0, 16'h0104, '0, answer);
    check("0x0104 read at the first carried-out edge", answer, 32'h0);

    // Statistics registers at both edges
    sched_reset();
    access_at("0x0200 read at the last refused edge", LAST_REFUSED, 1'b0, 16'h0200, '0, answer);
    check("0x0200 read at the last refused edge", answer, NO_ANSWER);
    sched_reset();
    access_at("0x0200 read at the first carried-out edge", FIRST_CARRIED, 1'b0, 16'h0200, '0, answer);
    check("0x0200 read at the first carried-out edge", answer, VARIANT_WORD);

    sched_reset();
    access_at("counter read at the last refused edge", LAST_REFUSED, 1'b0, 16'h9000 | COUNTER_FLOW,
              '0, answer);
    check("counter read at the last refused edge", answer, NO_ANSWER);
    sched_reset();
    access_at("counter read at the first carried-out edge", FIRST_CARRIED, 1'b0,
              16'h9000 | COUNTER_FLOW, '0, answer);
    check("counter read at the first carried-out edge", answer, 32'h0);

    sched_reset();
    access_at("counter write at the last refused edge", LAST_REFUSED, 1'b1, 16'hC000 | COUNTER_FLOW,
              32'hFFFF_FFFF, answer);
    check("counter write at the last refused edge", answer, NO_ANSWER);
    sched_reset();
    access_at("counter write at the first carried-out edge", FIRST_CARRIED, 1'b1,
              16'hC000 | COUNTER_FLOW, 32'hFFFF_FFFF, answer);
    access("mark read after the carried-out write", 1'b0, 16'hC000 | COUNTER_FLOW, '0, answer);
    check("mark read after the carried-out write", answer, 32'h0);

    // Flow status and unconfigured flow report of the tag engine
    sched_reset();
    access_at("status read at the last refused edge", LAST_REFUSED, 1'b0, 16'hD000 | COUNTER_FLOW,
              '0, answer);
    check("status read at the last refused edge", answer, NO_ANSWER);
    sched_reset();
    access_at("0x0340 read at the last refused edge", LAST_REFUSED, 1'b0, 16'h0340, '0, answer);
    check("0x0340 read at the last refused edge", answer, NO_ANSWER);
    sched_reset();
    access_at("0x0340 read at the first carried-out edge", FIRST_CARRIED, 1'b0, 16'h0340, '0, answer);
    check("0x0340 read at the first carried-out edge", answer, 32'h0);

    if (failures == 0) $display("PASS tb_core_regs variant %s: %0d checks", VARIANT_B ? "B" : "A", checks);
    else $display("FAIL tb_core_regs variant %s: %0d of %0d checks failed", VARIANT_B ? "B" : "A",
                  failures, checks);
    $finish;
  end

  initial begin
    #(64'd40_000 * SCHED_PERIOD * 4);
    $display("FAIL tb_core_regs: time-out");
    $finish;
  end
endmodule
