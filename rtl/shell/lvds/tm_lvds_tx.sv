// Egress LVDS serializer, six data lanes and a forwarded clock lane on ODDRX2F
module tm_lvds_tx (
  input  logic        egress_clk,
  input  logic        edge_clk,
  input  logic        egress_rst,
  input  logic [23:0] link_word,
  output logic [5:0]  egress_data,
  output logic        egress_clk_out
);
  logic [23:0] word_q;

  always_ff @(posedge egress_clk) word_q <= link_word;

  for (genvar k = 0; k < 6; k++) begin : g_lane
    ODDRX2F u_oddr (
      .SCLK (egress_clk),
      .ECLK (edge_clk),
      .RST  (egress_rst),
      .D0   (word_q[4*k]),
      .D1   (word_q[4*k+1]),
      .D2   (word_q[4*k+2]),
      .D3   (word_q[4*k+3]),
      .Q    (egress_data[k])
    );
  end

  // Clock lane at 250 MHz with its edges between the data bits
  ODDRX2F u_clock (
    .SCLK (egress_clk),
    .ECLK (edge_clk),
    .RST  (egress_rst),
    .D0   (1'b1),
    .D1   (1'b0),
    .D2   (1'b1),
    .D3   (1'b0),
    .Q    (egress_clk_out)
  );
endmodule
