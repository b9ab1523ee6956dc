// Loss events taken from reset synchronizers: one asserted by a lock pin, one from clk_b
module reset_level (
  input  logic clk_a,
  input  logic clk_b,
  input  logic rst,
  input  logic lock,
  output logic pin_event,
  output logic domain_event
);
  logic rst_a, rst_b, pin_reset, domain_reset, pin_seen, domain_seen, pin_last, domain_last;

  tm_reset_sync u_rst_a (.clk(clk_a), .rst_in(rst), .rst_out(rst_a));
  tm_reset_sync u_rst_b (.clk(clk_b), .rst_in(rst), .rst_out(rst_b));

  tm_reset_sync u_pin_reset (.clk(clk_a), .rst_in(!lock), .rst_out(pin_reset));
  tm_reset_sync u_domain_reset (.clk(clk_a), .rst_in(rst_b), .rst_out(domain_reset));

`ifdef NO_PIN_LEVEL_SYNC
  assign pin_seen = pin_reset;
`else
  tm_sync_bit #(.RESET_VALUE(1'b1)) u_pin_seen (.clk(clk_a), .rst(rst_a), .in(pin_reset), .out(pin_seen));
`endif
  tm_sync_bit #(.RESET_VALUE(1'b1)) u_domain_seen (.clk(clk_a), .rst(rst_a), .in(domain_reset), .out(domain_seen));

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) begin
      pin_last    <= 1'b1;
      domain_last <= 1'b1;
    end else begin
      pin_last    <= pin_seen;
      domain_last <= domain_seen;
    end
  end

  assign pin_event    = pin_seen && !pin_last;
  assign domain_event = domain_seen && !domain_last;
endmodule
