// Flop on a clock made in logic
module gated_clock (
  input  logic clk_a,
  input  logic enable,
  input  logic data,
  output logic data_q
);
  logic gated;

  assign gated = clk_a & enable;

  always_ff @(posedge gated) data_q <= data;
endmodule
