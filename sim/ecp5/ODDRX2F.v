// Behavioural model of the ECP5 ODDRX2F for Verilator (--timing) and Icarus
`timescale 1ns / 1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output Q
);
  reg [3:0] word = 4'd0;

  always @(posedge SCLK or posedge RST) begin
    if (RST) word <= 4'd0;
    else     word <= {D3, D2, D1, D0};
  end

  // SCLK comes from CLKDIVF, so its rising edge sits on a rising edge of ECLK and the
  // four bits follow the ECLK half periods in the order D0, D1, D2, D3
  assign Q = SCLK ? (ECLK ? word[0] : word[1]) : (ECLK ? word[2] : word[3]);
endmodule
