// Logic between the source flops and a synchronizer
module comb_before_sync (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_b,
  input  logic [1:0] data,
  output logic       level_b
);
  logic [1:0] data_a;

  always_ff @(posedge clk_a) data_a <= data;

  tm_sync_bit u_sync (.clk(clk_b), .rst(rst_b), .in(data_a[0] & data_a[1]), .out(level_b));
endmodule
