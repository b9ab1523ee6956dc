// Plain path between two clocks of one timing group
module related_clocks (
  input  logic clk_a,
  input  logic clk_c,
  input  logic data,
  output logic data_c
);
  logic data_a;

  always_ff @(posedge clk_a) data_a <= data;
  always_ff @(posedge clk_c) data_c <= data_a;
endmodule
