// A clk_a flag that a clk_b reset clears through a reset synchronizer, read by clk_a flops
module cleared_load (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst,
  input  logic load,
  input  logic enable,
  output logic taken,
  output logic copy,
  output logic mirror
);
  logic rst_a, rst_b, b_down, flag;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));
  tm_reset_sync u_rst_b (.clk(clk_b), .rst_in(rst), .rst_out(rst_b));
  tm_reset_sync u_b_down (.clk(clk_a), .rst_in(rst_b), .rst_out(b_down));

  always_ff @(posedge clk_a or posedge b_down) begin
    if (b_down)     flag <= 1'b0;
    else if (rst_a) flag <= 1'b0;
    else if (load)  flag <= !flag;
  end

  // Forced clear while the flag is held
  always_ff @(posedge clk_a) begin
    if (rst_a) taken <= 1'b0;
    else       taken <= flag && enable;
  end

  // Holds while the flag is held, or follows it as data
  always_ff @(posedge clk_a) begin
`ifdef CLEARED_AS_DATA
    copy <= flag ^ enable;
`else
    if (flag) copy <= enable;
`endif
  end

  // Cleared with the flag
  always_ff @(posedge clk_a or posedge b_down) begin
    if (b_down) mirror <= 1'b0;
    else        mirror <= flag ^ enable;
  end
endmodule
