// Credit receiver against a generated credit link
`timescale 1ns / 1ps
module tb_credit_rx;
  import tm_pkg::*;
  import tb_link_pkg::*;

  logic credit_clk = 1'b0, sched_clk = 1'b0, running = 1'b1;
  logic credit_rst = 1'b1, sched_rst = 1'b1;
  always #8.0   if (running) credit_clk = ~credit_clk; else credit_clk = 1'b0;
  always #5.555 sched_clk = ~sched_clk;

  int breaking, failures;
  initial begin
    if (!$value$plusargs("break=%d", breaking)) breaking = 0;
    failures = 0;
  end

  task automatic fail(input string what);
    failures++;
    if (failures <= 20) $display("%t FAIL %s", $realtime, what);
  endtask

  logic [1:0]  lanes = 2'b00;
  logic        credit_valid, credit_clock_ok;
  credit_msg_t credit_data;
  logic [15:0] good_count, bad_count;

  tm_credit_rx dut (
    .credit_clk (credit_clk), .credit_rst (credit_rst), .credit_lane (lanes),
    .sched_clk (sched_clk), .sched_rst (sched_rst), .credit_valid (credit_valid),
    .credit_data (credit_data), .credit_clock_ok (credit_clock_ok),
    .good_count (good_count), .bad_count (bad_count)
  );

  function automatic logic [15:0] gray_decode(input logic [15:0] g);
    logic [15:0] b;
    b[15] = g[15];
    for (int i = 14; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  // Expected messages, in order
  logic [39:0] expected [1024];
  int sent_good, sent_bad, received, mismatches;

  initial begin
    sent_good = 0; sent_bad = 0; received = 0; mismatches = 0;
  end

  always @(posedge sched_clk) begin
    if (credit_valid) begin
      if (received >= sent_good || credit_data != expected[received]) begin
        mismatches++;
        if (mismatches <= 5)
          $display("%t message %0d is %010h, expected %010h", $realtime, received, credit_data,
                   expected[received]);
      end
      received++;
    end
  end

  task automatic send(input logic [39:0] body, input logic corrupt, input int gap);
    logic [15:0] c;
    logic [71:0] message;
    c = 16'hFFFF;
    for (int i = 4; i >= 0; i--) c = crc16_byte(c, body[8*i +: 8]);
    message = {CREDIT_SYNC, body, c};
    if (corrupt) message[20] = !message[20];
    for (int i = 0; i < 36; i++) begin
      @(negedge credit_clk);
      lanes = {message[70 - 2 * i], message[71 - 2 * i]};
    end
    repeat (gap) begin
      @(negedge credit_clk);
      lanes = 2'b00;
    end
  endtask

  initial begin
    real stopped, lost_at, back_at;
    #100;
    credit_rst = 1'b0;
    sched_rst  = 1'b0;
    wait (credit_clock_ok);

    // Messages with gaps, every tenth one with a bad CRC
    for (int n = 0; n < 200; n++) begin
      logic [39:0] body;
      logic        corrupt;
      body = {3'(n / 64), 5'(n % 32), 16'(n * 389), 16'(n * 7)};
      corrupt = n % 10 == 9;
      if (corrupt) begin
        if (breaking != 3) sent_bad++;
      end else if (breaking == 1 && n == 50) begin
        body[20] = !body[20];
        expected[sent_good] = body;
        body[20] = !body[20];
        sent_good++;
        sent_bad++;
        corrupt = 1'b1;
      end else begin
        expected[sent_good] = body;
        sent_good++;
      end
      if (breaking == 3 && n == 100) corrupt = 1'b1;
      send(body, corrupt, n % 3);
    end
    repeat (20) @(negedge credit_clk);
    #200;
    if (received != sent_good || mismatches != 0)
      fail($sformatf("%0d of %0d messages delivered, %0d differ", received, sent_good, mismatches));
    if (gray_decode(good_count) != 16'(received))
      fail($sformatf("good count %0d, %0d messages delivered", gray_decode(good_count), received));
    if (gray_decode(bad_count) != 16'(sent_bad))
      fail($sformatf("bad CRC count %0d, %0d sent", gray_decode(bad_count), sent_bad));

    // Clock loss and return
    running = 1'b0;
    stopped = $realtime;
    if (breaking == 2) begin
      #500;
      running = 1'b1;
    end
    fork
      begin wait (!credit_clock_ok); end
      begin #3000; end
    join_any
    lost_at = $realtime - stopped;
    if (credit_clock_ok || lost_at > 1100.0 || lost_at < 950.0)
      fail($sformatf("clock loss seen after %0.0f ns", lost_at));
    #2000;
    running = 1'b1;
    stopped = $realtime;
    wait (credit_clock_ok);
    back_at = $realtime - stopped;
    if (back_at < 11000.0 || back_at > 12000.0)
      fail($sformatf("clock back after %0.0f ns", back_at));
    $display("credit: %0d messages, %0d bad, loss seen after %0.0f ns, back after %0.0f ns",
             received, sent_bad, lost_at, back_at);
    if (failures == 0) $display("PASS tb_credit_rx");
    else $display("FAIL tb_credit_rx: %0d failures", failures);
    $finish;
  end
endmodule
