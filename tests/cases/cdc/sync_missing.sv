// Level sampled in the other domain without a synchronizer
module sync_missing (
  input  logic clk_a,
  input  logic clk_b,
  output logic level_b
);
  logic toggle_a = 1'b0;

  always_ff @(posedge clk_a) toggle_a <= !toggle_a;

  always_ff @(posedge clk_b) level_b <= toggle_a;
endmodule
