// Flop behind a synchronizer, reset by the reset of the other domain
module reset_after_sync (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst,
  input  logic rst_b,
  output logic level_b
);
  logic rst_a, toggle_a, toggle_b;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) toggle_a <= 1'b0;
    else       toggle_a <= !toggle_a;
  end

  tm_sync_bit u_sync (.clk(clk_b), .rst(rst_b), .in(toggle_a), .out(toggle_b));

  always_ff @(posedge clk_b or posedge rst_a) begin
    if (rst_a) level_b <= 1'b0;
    else       level_b <= toggle_b;
  end
endmodule
