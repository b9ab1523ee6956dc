`timescale 1ps/1ps
// Pushes into tm_async_fifo from a task, with the valid raised at the write edge or just after it
module tb_edge_drive;
  logic wr_clk = 1'b0, rd_clk = 1'b0;
  logic wr_rst = 1'b1, rd_rst = 1'b1;
  logic wr_valid = 1'b0, wr_ready, rd_valid;
  logic [15:0] wr_data = '0, rd_data;
  logic [4:0] wr_level, rd_level;

  always #5555 wr_clk = !wr_clk;
  always #4000 rd_clk = !rd_clk;

  tm_async_fifo #(.WIDTH(16), .ADDR_BITS(4)) dut (
    .wr_clk, .wr_rst, .wr_clear(1'b0), .wr_valid, .wr_ready, .wr_data, .wr_level,
    .rd_clk, .rd_rst, .rd_clear(1'b0), .rd_valid, .rd_ready(1'b1), .rd_data, .rd_level
  );

  // Edges are numbered from the first rising write edge at 5,555 ps
  function automatic int edge_at(input longint when);
    return int'((when - 5555) / 11110);
  endfunction

  int raised_edge = -1;
  int taken = 0, popped = 0, errors = 0;

  always @(dut.wr_bin) if (!wr_rst) begin
    $display("push %0d raised at edge %0d, taken at edge %0d", taken, raised_edge, edge_at($time));
    taken++;
  end

  always @(posedge rd_clk) if (rd_valid) popped++;

  // The bench drops valid once it sees the push, as the buffer bench does
  always @(posedge wr_clk) if (wr_valid && wr_ready) wr_valid <= 1'b0;

  task automatic push(input logic [15:0] value);
    @(posedge wr_clk);
`ifdef DRIVE_AT_EDGE
    wr_valid <= 1'b1;
    wr_data  <= value;
`else
    #1ps;
    wr_valid = 1'b1;
    wr_data  = value;
`endif
    raised_edge = edge_at($time);
  endtask

  initial begin
    repeat (4) @(posedge wr_clk);
    #1ps;
    wr_rst = 1'b0;
    rd_rst = 1'b0;
    repeat (8) @(posedge wr_clk);
    for (int i = 0; i < 4; i++) begin
      push(16'(i));
      repeat (12) @(posedge wr_clk);
    end
    if (popped != 4) begin
      $display("FAIL %0d of 4 pushes read back", popped);
      errors++;
    end
    if (errors == 0) $display("PASS edge_drive");
    $finish;
  end
endmodule
