// The held word captured on a local strobe instead of the synchronized toggle
module held_unqualified (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a,
  input  logic       rst_b,
  input  logic       load,
  input  logic [7:0] word,
  input  logic       take,
  output logic [7:0] word_b
);
  held_data #(.QUALIFIED(1'b0)) u_held (.*);
endmodule
