// Two flops of one domain combined and captured in the other
module comb_path (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic [1:0] data,
  output logic       mixed_b
);
  logic [1:0] data_a;

  always_ff @(posedge clk_a) data_a <= data;

  always_ff @(posedge clk_b) mixed_b <= data_a[0] ^ data_a[1];
endmodule
