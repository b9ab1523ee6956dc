// Behavioural model of the ECP5 IDDRX1F, simulation only
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
  parameter GSR = "ENABLED";

  reg rise_sample, fall_sample;

  initial begin
    Q0 = 1'b0;
    Q1 = 1'b0;
    rise_sample = 1'b0;
    fall_sample = 1'b0;
  end

  // Q0 and Q1 present the rising-edge bit and the falling-edge bit that follows it,
  // together on the next rising edge
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
      rise_sample <= 1'b0;
    end else begin
      Q0 <= rise_sample;
      Q1 <= fall_sample;
      rise_sample <= D;
    end
  end

  always @(negedge SCLK or posedge RST) begin
    if (RST) fall_sample <= 1'b0;
    else     fall_sample <= D;
  end
endmodule
