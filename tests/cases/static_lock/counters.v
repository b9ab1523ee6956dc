// Counter bank, LUT logic and one block RAM for binding cells ahead of the static placer
module counters (
    input             clk,
    input      [7:0]  din,
    input             we,
    input      [9:0]  addr,
    output reg [15:0] dout,
    output reg [31:0] count_out
);
  reg [31:0] count [0:7];
  reg [15:0] sum;
  reg [15:0] mem [0:1023];
  reg [15:0] read_word;
  integer i;

  always @(posedge clk) begin
    for (i = 0; i < 8; i = i + 1)
      count[i] <= count[i] + {din, i[7:0]};
    sum <= sum ^ {din, din} + count[din[2:0]][15:0];
    if (we)
      mem[addr] <= sum;
    read_word <= mem[addr];
    dout <= read_word ^ sum;
    count_out <= count[din[5:3]];
  end
endmodule
