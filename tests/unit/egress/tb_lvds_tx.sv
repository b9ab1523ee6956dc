// LVDS serializer through the ODDRX2F model, read back bit by bit
`timescale 1ns / 1ps
module tb_lvds_tx;
  logic edge_clk = 1'b0, egress_rst = 1'b1, egress_clk;
  always #2.0 edge_clk = ~edge_clk;

  int breaking, failures;
  initial begin
    if (!$value$plusargs("break=%d", breaking)) breaking = 0;
    failures = 0;
  end

  CLKDIVF #(.DIV("2.0")) u_div (.CLKI(edge_clk), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(egress_clk));

  logic [23:0] link_word = '0;
  logic [5:0]  egress_data;
  logic        egress_clk_out;

  tm_lvds_tx dut (
    .egress_clk (egress_clk), .edge_clk (edge_clk), .egress_rst (egress_rst),
    .link_word (link_word), .egress_data (egress_data), .egress_clk_out (egress_clk_out)
  );

  logic [23:0] sent [4096];
  int count;
  initial count = 0;

  always @(posedge egress_clk) begin
    logic [23:0] next;
    next = {link_word[22:0], link_word[23] ^ link_word[22] ^ link_word[21] ^ link_word[16]};
    if (next == '0) next = 24'h1;
    link_word <= next;
    sent[count % 4096] = next;
    count++;
  end

  // Sample each bit in the middle of its 2 ns slot
  logic [23:0] got [4096];
  int taken, clock_errors;
  initial begin
    taken = 0; clock_errors = 0;
  end

  always @(posedge egress_clk) begin
    logic [5:0]  bits [4];
    logic [3:0]  clock_bits;
    logic [23:0] w;
    for (int k = 0; k < 4; k++) begin
      #1.0;
      bits[k] = egress_data;
      clock_bits[k] = egress_clk_out;
      #1.0;
    end
    for (int lane = 0; lane < 6; lane++) begin
      int source;
      source = lane;
      if (breaking == 1 && lane == 2) source = 3;
      if (breaking == 1 && lane == 3) source = 2;
      for (int k = 0; k < 4; k++) w[4 * lane + k] = bits[k][source];
    end
    got[taken % 4096] = w;
    taken++;
    if (taken > 20 && clock_bits != ((breaking == 2) ? 4'b1010 : 4'b0101)) clock_errors++;
  end

  initial begin
    int latency;
    #100;
    egress_rst = 1'b0;
    #8000;
    latency = -1;
    for (int d = 0; d < 6; d++) begin
      logic ok;
      ok = 1'b1;
      for (int n = 100; n < 900; n++) if (got[n] != sent[n - d]) ok = 1'b0;
      if (ok && latency < 0) latency = d;
    end
    if (latency < 0) begin
      failures++;
      $display("FAIL no lane alignment reproduces the link words (word 500 %06h, sent %06h)",
               got[500], sent[498]);
    end
    if (clock_errors != 0) begin
      failures++;
      $display("FAIL clock lane pattern wrong in %0d words", clock_errors);
    end
    $display("lvds: latency %0d words, %0d words compared", latency, 800);
    if (failures == 0) $display("PASS tb_lvds_tx");
    else $display("FAIL tb_lvds_tx: %0d failures", failures);
    $finish;
  end
endmodule
