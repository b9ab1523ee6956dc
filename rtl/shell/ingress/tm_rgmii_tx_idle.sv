// Idle RGMII transmit side, so the PHY sees a live clock and no frames
module tm_rgmii_tx_idle (
  input  logic       sys_clk,
  input  logic       sys_rst,
  output logic       rgmii_txc,
  output logic [3:0] rgmii_txd,
  output logic       rgmii_tx_ctl
);
  // The PHY adds the transmit delay, so the clock leaves in phase with sys_clk.
  ODDRX1F u_txc (
    .SCLK (sys_clk),
    .RST  (sys_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .Q    (rgmii_txc)
  );

  assign rgmii_txd    = 4'd0;
  assign rgmii_tx_ctl = 1'b0;
endmodule
