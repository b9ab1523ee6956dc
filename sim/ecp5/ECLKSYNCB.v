// Behavioural model of the ECP5 ECLKSYNCB for Verilator (--timing) and Icarus
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);
  // STOP is taken while the clock is low, so the output never has a short pulse
  reg stopped = 1'b1;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;
endmodule
