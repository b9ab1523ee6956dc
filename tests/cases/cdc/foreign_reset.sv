// Flop reset asynchronously by the reset of another domain
module foreign_reset (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst,
  input  logic data,
  output logic data_b
);
  logic rst_a;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));

  always_ff @(posedge clk_b or posedge rst_a) begin
    if (rst_a) data_b <= 1'b0;
    else       data_b <= data;
  end
endmodule
