// Receive delay register path: 0x0040 through the shell registers into one receive port
`timescale 1ns/1ps

module tb_rx_delay;
  import tm_pkg::*;

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %0t ns: %s", $realtime, what);
  endtask

  // Clocks, the receive clock 200 ppm slow and stoppable
  logic sys_clk = 1'b0;
  logic rx_clk = 1'b0;
  bit   rx_running = 1;

  always #4.0 sys_clk = ~sys_clk;

  always begin
    #4.0008;
    if (rx_running) rx_clk = ~rx_clk;
  end

  logic board_rst = 1'b1;
  logic rx_rst = 1'b1;

  // Pins, rx_ctl only, as DDR on both edges of the receive clock
  logic       rx_ctl = 1'b0;
  logic [3:0] rxd = 4'h0;

  // Registers
  logic        req_valid = 1'b0, req_write = 1'b0, resp_valid;
  logic [15:0] req_addr = '0;
  logic [31:0] req_wdata = '0, resp_rdata;
  logic        bus_req_valid, bus_req_write, port_resp_valid;
  logic [15:0] bus_req_addr;
  logic [31:0] bus_req_wdata, port_resp_rdata;
  logic        reg_req_valid, reg_req_write;
  logic [15:0] reg_req_addr;
  logic [31:0] reg_req_wdata;
  logic [5:0]  domain_reset_request;
  logic        rx_board_rst = 1'b1;
  logic [13:0] admission_reserve, flow_queue_limit;
  logic        mdc, mdio_o, mdio_oe, phy_rst_n;
  logic [6:0]  delay_setting0, delay_setting1, delay_taps0;
  logic [1:0]  delay_write;
  logic        delay_moving0;
  logic [14:0] pool_threshold;
  logic        irq_n, overflow_event;
  logic        beat_valid;
  ingress_beat_t beat_data;

  tm_shell_regs u_regs (
    .sys_clk (sys_clk), .sys_rst (board_rst),
    .req_valid (req_valid), .req_write (req_write), .req_addr (req_addr), .req_wdata (req_wdata),
    .resp_valid (resp_valid), .resp_rdata (resp_rdata),
    .bus_req_valid (bus_req_valid), .bus_req_write (bus_req_write), .bus_req_addr (bus_req_addr),
    .bus_req_wdata (bus_req_wdata),
    .port0_resp_valid (port_resp_valid), .port0_resp_rdata (port_resp_rdata),
    .port1_resp_valid (1'b0), .port1_resp_rdata (32'd0),
    .reg_req_valid (reg_req_valid), .reg_req_write (reg_req_write), .reg_req_addr (reg_req_addr),
    .reg_req_wdata (reg_req_wdata), .reg_resp_valid (1'b0), .reg_resp_rdata (32'd0),
    .domain_reset_request (domain_reset_request),
    .admission_reserve (admission_reserve), .flow_queue_limit (flow_queue_limit),
    .status_in (32'd0), .credit_message_count (32'd0), .credit_error_count (32'd0),
    .mdc (mdc), .mdio_o (mdio_o), .mdio_oe (mdio_oe), .mdio_i (1'b1), .phy_rst_n (phy_rst_n),
    .delay_setting0 (delay_setting0), .delay_setting1 (delay_setting1), .delay_write (delay_write),
    .delay_taps0 (delay_taps0), .delay_taps1 (7'd46), .delay_moving ({1'b0, delay_moving0}),
    .irq_rst (board_rst), .irq_events (9'd0), .pool_threshold (pool_threshold), .irq_n (irq_n)
  );

  tm_ingress_port #(.PORT(0)) u_port (
    .rx_clk (rx_clk), .rx_rst (rx_rst), .rx_config_rst (rx_board_rst), .rgmii_rxd (rxd),
    .rgmii_rx_ctl (rx_ctl),
    .sys_clk (sys_clk), .sys_rst (board_rst), .config_rst (board_rst),
    .beat_valid (beat_valid), .beat_ready (1'b1), .beat_data (beat_data),
    .bus_req_valid (bus_req_valid), .bus_req_write (bus_req_write), .bus_req_addr (bus_req_addr),
    .bus_req_wdata (bus_req_wdata), .bus_resp_valid (port_resp_valid),
    .bus_resp_rdata (port_resp_rdata),
    .delay_setting (delay_setting0), .delay_write (delay_write[0]),
    .delay_taps (delay_taps0), .delay_moving (delay_moving0),
    .overflow_event (overflow_event)
  );

  // Taps of the five cells, and their steps
  function automatic int cell_taps(input int pin);
    case (pin)
      0: return u_port.u_rx.g_iddr[0].u_delay.taps;
      1: return u_port.u_rx.g_iddr[1].u_delay.taps;
      2: return u_port.u_rx.g_iddr[2].u_delay.taps;
      3: return u_port.u_rx.g_iddr[3].u_delay.taps;
      default: return u_port.u_rx.g_iddr[4].u_delay.taps;
    endcase
  endfunction

  task automatic expect_cells(input int taps, input string what);
    for (int pin = 0; pin < 5; pin++)
      if (cell_taps(pin) != taps) fail($sformatf("%s: cell %0d holds %0d taps, %0d expected", what, pin, cell_taps(pin), taps));
  endtask

  // A step may start only in a gap. A frame that reaches the pins in the two cycles before
  // MOVE rises is captured across the step, so MOVE must find rx_ctl high for at most two
  // rising edges of the frame, and never high through a longer run.
  int high_edges = 0;
  int moves = 0;
  int moves_in_frame = 0;

  always @(posedge rx_clk) high_edges = rx_ctl ? high_edges + 1 : 0;

  int reloads = 0;

  always @(posedge u_port.u_rx.reloading) reloads++;

  // moving must stay set whenever a cell or the count differs from the setting. The check
  // runs at every falling edge of sys_clk and skips the cycle of a write, which moving
  // follows one cycle later.
  int         gaps = 0;
  logic [6:0] setting_last = 7'd46;

  always @(negedge sys_clk) begin
    bit apart;
    apart = u_port.u_rx.delay_taps != delay_setting0;
    for (int pin = 0; pin < 5; pin++) apart |= cell_taps(pin) != int'(delay_setting0);
    if (!board_rst && delay_moving0 === 1'b0 && delay_setting0 == setting_last && apart) begin
      gaps++;
      if (gaps <= 3)
        fail($sformatf("moving clear with cell 0 at %0d taps and the count at %0d, setting %0d",
                       cell_taps(0), u_port.u_rx.delay_taps, delay_setting0));
    end
    setting_last = delay_setting0;
  end

  // A runt on MOVE: it leaves its level and comes back, and the cells take one step more
  // than the count
  task automatic runt_move();
    logic level;
    level = u_port.u_rx.delay_move;
    force u_port.u_rx.delay_move = !level;
    #0.3;
    force u_port.u_rx.delay_move = level;
    #0.1;
    release u_port.u_rx.delay_move;
  endtask

  // Runts on the way back: short bursts of fast edges between pauses of 50 to 150 ns, and a
  // runt on every MOVE that rises meanwhile
  bit in_burst = 0;

  task automatic runt_burst(input real length_ns);
    real start;
    start = $realtime;
    in_burst = 1;
    while ($realtime - start < length_ns) begin
      repeat (2 + $urandom_range(0, 18)) begin
        #(1.0 + $urandom_range(0, 20) / 10.0);
        rx_clk = ~rx_clk;
      end
      #(50.0 + $urandom_range(0, 100));
    end
    in_burst = 0;
  endtask

  always @(posedge u_port.u_rx.delay_move) begin
    if (in_burst) begin
      #0.2;
      runt_move();
    end
  end

  always @(posedge u_port.u_rx.delay_move) begin
    moves++;
    if (high_edges > 2) begin
      moves_in_frame++;
      fail($sformatf("MOVE rose %0d cycles into a frame", high_edges));
    end
  end

  // Register access, driven 1 ps after the edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    @(posedge sys_clk);
    #0.001;
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    @(posedge sys_clk);
    #0.001;
    req_valid = 1'b0;
    while (resp_valid !== 1'b1) @(posedge sys_clk);
    value = resp_rdata;
  endtask

  task automatic write_delay(input int taps);
    logic [31:0] unused;
    access(1'b1, 16'h0040, 32'(taps) | 32'hFFFF_FF80, unused);
  endtask

  task automatic read_delay(output logic [31:0] value);
    access(1'b0, 16'h0040, 32'd0, value);
  endtask

  // Wait for moving to clear, and check the setting and the count read back
  task automatic settle(input int taps, input real limit_ns, input string what);
    logic [31:0] value;
    real start;
    start = $realtime;
    do begin
      read_delay(value);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: still moving after %0d ns, reads %08h", what, longint'(limit_ns), value));
        return;
      end
    end while (value[31]);
    if (value !== {1'b0, 8'd0, 7'(taps), 9'd0, 7'(taps)})
      fail($sformatf("%s: reads %08h once settled, %0d taps expected", what, value, taps));
    expect_cells(taps, what);
  endtask

  // The delay control runs on the board reset alone, so a receive domain reset leaves the
  // cells and the count where they are and the taps go on to the setting
  task automatic receive_reset_in_move(input int taps, input int passed);
    int held;
    while (cell_taps(0) == taps || (taps < 46 ? cell_taps(0) > passed : cell_taps(0) < passed)) #10;
    @(posedge rx_clk);
    #0.001;
    held = cell_taps(0);
    rx_rst = 1'b1;
    repeat (4) @(posedge rx_clk);
    if (cell_taps(0) == 46 && held != 46)
      fail($sformatf("the receive reset reloaded 46 taps, %0d were held", held));
    #0.001;
    rx_rst = 1'b0;
    settle(taps, 400000.0, "after the receive reset");
  endtask

  // Frames: rx_ctl high for the given byte times, then the minimum gap of 12
  bit traffic = 0;

  initial begin
    int length;
    forever begin
      @(negedge rx_clk);
      if (traffic) begin
        length = 72 + ($urandom % 300);
        rx_ctl = 1'b1;
        repeat (length) @(negedge rx_clk);
        rx_ctl = 1'b0;
        repeat (12) @(negedge rx_clk);
      end
    end
  end

  // Stop the receive clock on an idle line for the given time
  task automatic stop_clock(input real length_ns);
    rx_running = 0;
    #(length_ns);
    rx_running = 1;
  endtask

  initial begin
    logic [31:0] value, last;
    int          steps_before, counts_seen, reloads_before, burst_steps;
    real         start, burst_end, reload_start;

    #100;
    board_rst = 1'b0;
    #50;
    rx_rst = 1'b0;
    rx_board_rst = 1'b0;

    // After reset: setting 46, and once the first transfer is through, 46 at the pins
    read_delay(value);
    if (value[6:0] !== 7'd46) fail($sformatf("setting after reset reads %0d", value[6:0]));
    settle(46, 2000.0, "after reset");
    expect_cells(46, "after reset");
    if (reloads != 1) fail($sformatf("%0d reloads after the board reset, 1 expected", reloads));

    // A write moves the taps one at a time on an idle line. moving reads set at once, and
    // the count read back passes every value on the way.
    write_delay(10);
    read_delay(value);
    if (!value[31] || value[6:0] !== 7'd10)
      fail($sformatf("just after writing 10 the register reads %08h", value));
    last = value;
    counts_seen = 0;
    steps_before = moves;
    start = $realtime;
    while (value[31] && $realtime - start < 5000.0) begin
      read_delay(value);
      if (value[22:16] != last[22:16]) begin
        counts_seen++;
        if (value[22:16] > last[22:16])
          fail($sformatf("count read back rose from %0d to %0d on the way down", last[22:16], value[22:16]));
      end
      last = value;
    end
    settle(10, 100.0, "idle move to 10");
    if (moves - steps_before != 36) fail($sformatf("%0d steps from 46 to 10", moves - steps_before));
    if (counts_seen < 10) fail($sformatf("the count read back changed only %0d times over 36 taps", counts_seen));

    // The same under back-to-back frames: steps only in the gaps, gap by gap
    traffic = 1;
    #3000;
    steps_before = moves;
    write_delay(90);
    settle(90, 400000.0, "move to 90 under traffic");
    if (moves - steps_before != 80) fail($sformatf("%0d steps from 10 to 90", moves - steps_before));

    // Two writes before the first move: the last one wins
    write_delay(120);
    write_delay(20);
    settle(20, 400000.0, "two writes");

    // No receive clock: nothing moves and moving stays set. The count read back keeps its
    // last value.
    traffic = 0;
    #2000;
    rx_running = 0;
    #100;
    write_delay(70);
    #5000;
    read_delay(value);
    if (value !== {1'b1, 8'd0, 7'd20, 9'd0, 7'd70})
      fail($sformatf("without a receive clock the register reads %08h", value));
    expect_cells(20, "without a receive clock");
    rx_running = 1;
    settle(70, 8000.0, "receive clock back");
    if (reloads != 2) fail($sformatf("%0d reloads after the first loss of the receive clock", reloads));

    // Receive clock glitch in the middle of a step, then a loss of the clock. RTL simulation
    // gives a runt edge to every flop alike, so we put its effect on the cells by hand: MOVE
    // falls and rises again inside the runt, and the cells take one step more than the count.
    // When the clock is back the port must reload 46 taps and step to the setting again.
    write_delay(30);
    @(posedge u_port.u_rx.delay_move);
    #1.0;
    rx_running = 0;
    runt_move();
    if (cell_taps(0) != 69) fail($sformatf("the runt left the cells at %0d taps, 69 expected", cell_taps(0)));
    #3000;
    read_delay(value);
    if (!value[31]) fail($sformatf("moving clear while the receive clock is lost, reads %08h", value));
    rx_running = 1;
    settle(30, 9000.0, "glitch in a step and loss of the receive clock");
    if (reloads != 3) fail($sformatf("%0d reloads after the second loss of the receive clock", reloads));

    // Receive domain reset in mid-move, twice and one write apart, so that the request toggle
    // is high at one reset and low at the other
    traffic = 1;
    write_delay(5);
    receive_reset_in_move(5, 40);
    write_delay(100);
    receive_reset_in_move(100, 60);

    // Board reset: the setting and the cells return to 46
    traffic = 0;
    #2000;
    board_rst = 1'b1;
    rx_rst = 1'b1;
    rx_board_rst = 1'b1;
    #100;
    board_rst = 1'b0;
    #50;
    rx_rst = 1'b0;
    rx_board_rst = 1'b0;
    settle(46, 5000.0, "after the board reset");
    if (reloads != 4) fail($sformatf("%0d reloads after the second board reset, 4 expected", reloads));

    // Loss at the setting on an idle line. The count stays at 99 until the reload walks it
    // down, and moving must not clear on it while the cells are held at 46.
    write_delay(99);
    settle(99, 5000.0, "move to 99");
    reloads_before = reloads;
    stop_clock(3000.0);
    settle(99, 8000.0, "loss at the setting");

    // The same with a write during the walk
    stop_clock(3000.0);
    @(posedge u_port.u_rx.reloading);
    write_delay(62);
    if (!u_port.u_rx.reloading) fail("the write of 62 came after the walk");
    settle(62, 8000.0, "write during the walk");
    if (reloads - reloads_before != 2) fail($sformatf("%0d reloads for two losses at the setting", reloads - reloads_before));

    // PLL A reset over the clock's return. Runts move the cells to 127 while the clock is
    // stopped, and the sys_clk side is held in reset until after the clock is back, so its
    // watch never sees the return. The end of that reset must bring a reload.
    write_delay(99);
    settle(99, 5000.0, "move to 99 again");
    reloads_before = reloads;
    rx_running = 0;
    #1000;
    repeat (28) begin
      runt_move();
      #1.0;
    end
    expect_cells(127, "runts while the clock is stopped");
    board_rst = 1'b1;
    #500;
    rx_running = 1;
    #1000;
    board_rst = 1'b0;
    settle(46, 8000.0, "PLL A reset over the return");
    write_delay(99);
    settle(99, 5000.0, "PLL A reset over the return, then 99");
    if (reloads - reloads_before != 1) fail($sformatf("%0d reloads after the PLL A reset over the return", reloads - reloads_before));

    // Runt burst on the return. The clock is stopped at 30 and 50 is written meanwhile, so the
    // taps step during the burst and every step there gets a runt. The burst ends before the
    // settle time, so the reload comes after it and brings the cells back.
    write_delay(30);
    settle(30, 5000.0, "move to 30");
    reloads_before = reloads;
    steps_before = moves;
    rx_running = 0;
    #1000;
    write_delay(50);
    runt_burst(1500.0);
    burst_end = $realtime;
    burst_steps = moves - steps_before;
    rx_running = 1;
    @(posedge u_port.u_rx.reloading);
    reload_start = $realtime;
    settle(50, 10000.0, "runt burst on the return");
    if (burst_steps == 0) fail("no step during the runt burst");
    if (reload_start < burst_end + 1500.0)
      fail($sformatf("the reload started %0d ns after the runt burst", longint'(reload_start - burst_end)));
    if (reloads - reloads_before != 1) fail($sformatf("%0d reloads after the runt burst", reloads - reloads_before));

    // A 2.5 MHz receive clock, as at 10 Mb/s: it stays lost, with moving set and no reload,
    // until a 125 MHz clock is back and has settled
    reloads_before = reloads;
    rx_running = 0;
    start = $realtime;
    while ($realtime - start < 20000.0) begin
      #200.0;
      rx_clk = ~rx_clk;
    end
    read_delay(value);
    if (!value[31]) fail($sformatf("moving clear under a 2.5 MHz receive clock, reads %08h", value));
    if (reloads != reloads_before) fail($sformatf("%0d reloads under a 2.5 MHz receive clock", reloads - reloads_before));
    rx_running = 1;
    settle(50, 8000.0, "125 MHz after 2.5 MHz");
    if (reloads - reloads_before != 1) fail($sformatf("%0d reloads once 125 MHz is back", reloads - reloads_before));
    if (gaps != 0) fail($sformatf("moving clear in %0d cycles with the taps apart from the setting", gaps));
    if (moves_in_frame == 0 && errors == 0) $display("PASS rx delay: %0d steps, %0d reloads", moves, reloads);
    else $display("FAIL rx delay: %0d errors", errors);
    $finish;
  end

  initial begin
    #5_000_000;
    fail("time limit");
    $display("FAIL rx delay: time limit");
    $finish;
  end
endmodule
