// Behavioural model of the ECP5 USRMCLK, simulation only. The configuration clock pin that it
// drives is no port of the design, so the testbench takes the same clock from the flash_clk
// output that tm_top has under TM_SIM_FLASH_CLK.
module USRMCLK (
  input wire USRMCLKI,
  input wire USRMCLKTS
);
endmodule
