// Reset of one clock domain, with a register-requested pulse of 16 cycles
module tm_domain_reset #(
  parameter int PULSE_CYCLES = 16
) (
  input  logic clk,
  input  logic hard_rst,
  input  logic request_toggle,
  output logic rst
);
  logic hard_sync;

  tm_reset_sync #(.STAGES(3)) u_hard_sync (.clk(clk), .rst_in(hard_rst), .rst_out(hard_sync));

  // Request crossing
  // The toggle chain has no reset on purpose. It keeps following the toggle through a
  // hard reset, so the release never looks like a new request.
  (* async_reg = "true" *) logic [1:0] toggle_meta;
  logic toggle_seen;
  logic request;

  always_ff @(posedge clk) begin
    toggle_meta <= {toggle_meta[0], request_toggle};
    toggle_seen <= toggle_meta[1];
  end

  assign request = toggle_meta[1] ^ toggle_seen;

  // Pulse stretch
  localparam int COUNT_BITS = $clog2(PULSE_CYCLES + 1);
  logic [COUNT_BITS-1:0] remaining;

  always_ff @(posedge clk or posedge hard_sync) begin
    if (hard_sync) begin
      remaining <= '0;
      rst       <= 1'b1;
    end else begin
      if (request)
        remaining <= COUNT_BITS'(PULSE_CYCLES);
      else if (remaining != '0)
        remaining <= remaining - 1'b1;
      rst <= request || remaining > COUNT_BITS'(1);
    end
  end
endmodule
