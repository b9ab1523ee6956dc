// Behavioural model of the ECP5 ODDRX1F, simulation only
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  wire D0,
  input  wire D1,
  input  wire SCLK,
  input  wire RST,
  output wire Q
);
  reg first_half, second_half;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      first_half  <= 1'b0;
      second_half <= 1'b0;
    end else begin
      first_half  <= D0;
      second_half <= D1;
    end
  end

  assign Q = SCLK ? first_half : second_half;
endmodule
