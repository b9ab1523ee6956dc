`timescale 1ps/1ps
// tm_async_fifo against a count of what was pushed and popped since the last reset
module tb_async_fifo;
  parameter int ADDR_BITS = 3;
  localparam int DEPTH = 1 << ADDR_BITS;

  // Run options
  string test_case = "full";
  int wr_half = 4000, rd_half = 5557;
  int cycles = 20000, min_rate = 0, seed = 1;
  string side = "rd";

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("wr_half=%d", wr_half));
    void'($value$plusargs("rd_half=%d", rd_half));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("min_rate=%d", min_rate));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("side=%s", side));
  end

  // Clocks and the FIFO
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_clear = 1'b0, rd_clear = 1'b0;
  logic wr_valid = 1'b0, wr_ready, rd_valid, rd_ready = 1'b0;
  logic [15:0] wr_data = '0, rd_data;
  logic [ADDR_BITS:0] wr_level, rd_level;

  initial #1 forever #(wr_half) wr_clk = !wr_clk;
  initial #2 forever #(rd_half) rd_clk = !rd_clk;

  tm_async_fifo #(.WIDTH(16), .ADDR_BITS(ADDR_BITS)) dut (.*);

  // Scoreboard
  // The writer sends a running count, so every entry read must be the first one pushed since
  // the last reset plus the number popped since then. Either reset empties both sides at once.
  int pushed = 0, popped = 0, errors = 0;
  logic [15:0] first_data;
  longint wr_cycle = 0, rd_cycle = 0;

  task automatic fail(input string text);
    $display("FAIL at %0t ps: %s", $time, text);
    errors++;
    if (errors >= 5) $finish;
  endtask

  always @(posedge dut.wr_hold or posedge dut.rd_hold) begin
    pushed = 0;
    popped = 0;
  end

  always @(posedge wr_clk) begin
    wr_cycle++;
    if ((dut.wr_hold || dut.rd_hold) && wr_ready) fail("wr_ready while a side is in reset");
    if (dut.wr_side_rst && wr_valid && wr_ready) fail("push taken while the write side is in reset");
    if (wr_level > DEPTH) fail($sformatf("wr_level %0d above the depth", wr_level));
    if (wr_level < pushed - popped)
      fail($sformatf("wr_level %0d below the %0d entries held", wr_level, pushed - popped));
    if (wr_ready && wr_level == DEPTH) fail("wr_ready with wr_level at the depth");
    if (wr_valid && wr_ready) begin
      if (pushed - popped >= DEPTH) fail($sformatf("overflow, push %0d into a full FIFO", wr_data));
      if (pushed == 0) first_data = wr_data;
      pushed++;
    end
  end

  always @(posedge rd_clk) begin
    rd_cycle++;
    if ((dut.wr_hold || dut.rd_hold) && rd_valid) fail("rd_valid while a side is in reset");
    if (dut.rd_side_rst && rd_valid && rd_ready) fail("pop taken while the read side is in reset");
    if (rd_level > pushed - popped)
      fail($sformatf("rd_level %0d above the %0d entries held", rd_level, pushed - popped));
    if (rd_valid && rd_ready) begin
      if (popped >= pushed) fail("read of an entry never pushed");
      else if (rd_data != 16'(first_data + popped))
        fail($sformatf("read %0d, expected %0d", rd_data, 16'(first_data + popped)));
      popped++;
    end
  end

  // Writer and reader
  int valid_percent = 100, ready_percent = 100;
  logic ready_by_task = 1'b0;

  always @(posedge wr_clk) begin
    if (wr_valid && wr_ready) wr_data <= wr_data + 1'b1;
    wr_valid <= $urandom_range(99) < valid_percent;
  end

  always @(posedge rd_clk) if (!ready_by_task) rd_ready <= $urandom_range(99) < ready_percent;

  // Tasks change inputs 1 ps after the edge. Verilator runs a nonblocking write in an
  // initial block at once, which at the edge would race the flops that sample it.
  task automatic wr_wait(input int count);
    repeat (count) @(posedge wr_clk);
  endtask

  task automatic release_resets;
    fork
      begin wr_wait(3); #1ps wr_rst = 1'b0; end
      begin repeat (5) @(posedge rd_clk); #1ps rd_rst = 1'b0; end
    join
  endtask

  // Full with the reader stalled, then one entry freed
  task automatic run_full;
    longint freed_at;
    int pushes_before, latency;

    ready_by_task = 1'b1;
    release_resets();
    wr_wait(20 + 4 * DEPTH);
    if (pushed != DEPTH) fail($sformatf("%0d entries pushed with the reader stalled", pushed));
    if (wr_ready || wr_level != DEPTH) fail($sformatf("not full, wr_level %0d", wr_level));

    pushes_before = pushed;
    @(posedge rd_clk);
    #1ps rd_ready = 1'b1;
    @(posedge rd_clk);
    #1ps rd_ready = 1'b0;
    freed_at = wr_cycle;
    if (popped != 1) fail("the one read was not taken");

    // The writer keeps wr_valid up, so it pushes in the first cycle wr_ready allows
    wait (pushed == pushes_before + 1 || wr_cycle > freed_at + 20);
    latency = int'(wr_cycle - freed_at);
    $display("push %0d write cycles after the freeing read", latency);
    if (pushed != pushes_before + 1) fail("no push after an entry was freed");
    if (latency > 4) fail($sformatf("push came %0d write cycles after the read", latency));
    wr_wait(20);
    if (pushed != DEPTH + 1) fail($sformatf("%0d pushes after one read, expected %0d", pushed, DEPTH + 1));
    if (wr_level != DEPTH) fail($sformatf("wr_level %0d, expected %0d", wr_level, DEPTH));

    valid_percent = 0;
    ready_percent = 100;
    ready_by_task = 1'b0;
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (popped != DEPTH + 1) fail($sformatf("%0d of %0d entries read back", popped, DEPTH + 1));
  endtask

  // Writer and reader every cycle
  task automatic run_stream;
    int start_pushes, start_pops, rate;

    release_resets();
    wr_wait(200);
    start_pushes = pushed;
    start_pops = popped;
    wr_wait(cycles);
    rate = (pushed - start_pushes) * 1000 / cycles;
    $display("stream: %0d pushes and %0d pops in %0d write cycles, %0d per mille",
             pushed - start_pushes, popped - start_pops, cycles, rate);
    if (rate < min_rate) fail($sformatf("write rate %0d per mille below %0d", rate, min_rate));
  endtask

  // One side reset in mid-traffic, then a push in the first cycle wr_ready allows
  task automatic run_reset;
    longint released_at;
    int latency;

    release_resets();
    repeat (2) begin
      ready_percent = 60;
      wr_wait(100);
      if (side == "wr") begin
        #1ps wr_rst = 1'b1;
        wr_wait(3);
        #1ps wr_rst = 1'b0;
      end else begin
        @(posedge rd_clk);
        #1ps rd_rst = 1'b1;
        repeat (3) @(posedge rd_clk);
        #1ps rd_rst = 1'b0;
      end
      if (pushed != 0 || popped != 0) fail("entries left after the reset");
      released_at = wr_cycle;
      ready_percent = 100;
      wait (pushed > 0 || wr_cycle > released_at + 20);
      latency = int'(wr_cycle - released_at);
      $display("%s reset: first push %0d write cycles after release, data %0d", side, latency, first_data);
      if (pushed == 0) fail("no push after the reset");
      wait (popped > 0 || wr_cycle > released_at + 40);
      if (popped == 0) fail("the first push after the reset was not read back");
    end
    valid_percent = 0;
    wr_wait(20);
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (popped != pushed) fail($sformatf("%0d pushed, %0d read back", pushed, popped));
  endtask

  // Random traffic with resets and clears of both sides
  task automatic run_random;
    release_resets();
    while (wr_cycle < cycles) begin
      valid_percent = $urandom_range(100);
      ready_percent = $urandom_range(3) == 0 ? 0 : $urandom_range(100);
      wr_wait($urandom_range(40, 400));
      case ($urandom_range(7))
        0: begin #1ps wr_rst = 1'b1; wr_wait($urandom_range(1, 4)); #1ps wr_rst = 1'b0; end
        1: begin @(posedge rd_clk); #1ps rd_rst = 1'b1; repeat ($urandom_range(1, 4)) @(posedge rd_clk); #1ps rd_rst = 1'b0; end
        2: begin #1ps wr_clear = 1'b1; wr_wait(1); #1ps wr_clear = 1'b0; end
        3: begin @(posedge rd_clk); #1ps rd_clear = 1'b1; @(posedge rd_clk); #1ps rd_clear = 1'b0; end
        default: ;
      endcase
    end
    valid_percent = 0;
    ready_percent = 100;
    wr_wait(100);
    repeat (4 * DEPTH + 20) @(posedge rd_clk);
    if (popped != pushed) fail($sformatf("%0d pushed, %0d read back", pushed, popped));
    $display("random: %0d pushed in the last run after a reset", pushed);
  endtask

  initial begin
    #10;
    void'($urandom(seed));
    if (test_case == "full") run_full();
    else if (test_case == "stream") run_stream();
    else if (test_case == "reset") run_reset();
    else if (test_case == "random") run_random();
    else fail({"unknown case ", test_case});
    if (errors == 0) $display("PASS %s", test_case);
    $finish;
  end

  initial begin
    #(64'd2_000_000_000);
    fail("time-out");
    $finish;
  end
endmodule
