// Behavioural model of the ECP5 CLKDIVF for Verilator (--timing) and Icarus
`timescale 1ns / 1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input      CLKI,
  input      RST,
  input      ALIGNWD,
  output reg CDIVX
);
  // Whole divisors only (2.0 and 4.0), rising edges aligned to CLKI
  localparam integer RATIO = (DIV == "4.0") ? 4 : 2;

  reg [1:0] phase = 2'd0;

  initial CDIVX = 1'b0;

  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      phase <= 2'd0;
      CDIVX <= 1'b0;
    end else begin
      phase <= (phase == RATIO - 1) ? 2'd0 : phase + 2'd1;
      CDIVX <= (phase < RATIO / 2);
    end
  end
endmodule
