// Binary counter carried through one synchronizer per bit
module binary_bus (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst_a,
  input  logic       rst_b,
  output logic [3:0] count_b
);
  logic [3:0] count_a;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) count_a <= '0;
    else     count_a <= count_a + 1'b1;
  end

  for (genvar i = 0; i < 4; i++) begin : g_bit
    tm_sync_bit u_sync (.clk(clk_b), .rst(rst_b), .in(count_a[i]), .out(count_b[i]));
  end
endmodule
