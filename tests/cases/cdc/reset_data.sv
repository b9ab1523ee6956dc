// A clk_b reset seen in clk_a by a reset synchronizer, read by a choice of the next step
module reset_data (
  input  logic       clk_a,
  input  logic       clk_b,
  input  logic       rst,
  input  logic       load,
  input  logic       enable,
  output logic [1:0] choice,
  output logic       pending
);
  logic rst_a, rst_b, down, down_sync, down_read;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));
  tm_reset_sync u_rst_b (.clk(clk_b), .rst_in(rst), .rst_out(rst_b));
  tm_reset_sync u_down (.clk(clk_a), .rst_in(rst_b), .rst_out(down));
  tm_sync_bit u_down_sync (.clk(clk_a), .rst(1'b0), .in(down), .out(down_sync));

`ifdef DOWN_AS_DATA
  assign down_read = down;
`else
  assign down_read = down_sync;
`endif

  // The choice takes the level through its own synchronizer
  always_ff @(posedge clk_a) begin
    if (rst_a)                      choice <= 2'd0;
    else if (load && !down_read)    choice <= 2'd1;
    else if (enable)                choice <= 2'd2;
    else                            choice <= 2'd0;
  end

  // The raw level may force a flop to a constant
  always_ff @(posedge clk_a) begin
    if (rst_a || down)  pending <= 1'b1;
    else if (load)      pending <= 1'b0;
  end
endmodule
