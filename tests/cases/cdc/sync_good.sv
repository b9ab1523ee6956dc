// Level crossing through tm_sync_bit
module sync_good (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst_a,
  input  logic rst_b,
  output logic level_b
);
  logic toggle_a;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) toggle_a <= 1'b0;
    else     toggle_a <= !toggle_a;
  end

  tm_sync_bit u_sync (.clk(clk_b), .rst(rst_b), .in(toggle_a), .out(level_b));
endmodule
