// Reset of one domain carried into another through tm_reset_sync
module reset_crossing (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst,
  output logic data_b
);
  logic rst_a, rst_b;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));
  tm_reset_sync u_rst_b (.clk(clk_b), .rst_in(rst_a), .rst_out(rst_b));

  always_ff @(posedge clk_b or posedge rst_b) begin
    if (rst_b) data_b <= 1'b0;
    else       data_b <= !data_b;
  end
endmodule
