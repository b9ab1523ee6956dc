// Functional model of the ECP5 DELAYG, simulation only
module DELAYG (
  input  wire A,
  output wire Z
);
  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

  // No delay is modelled. The taps only move the capture inside the receive window, which the
  // I/O budget checks on the routed image, and a delay here would shift every bench's sampling.
  assign Z = A;

  initial begin
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127) begin
      $fatal(1, "DELAYG %m: DEL_MODE %0s with DEL_VALUE %0d is not a fixed delay of 0 to 127 taps",
             DEL_MODE, DEL_VALUE);
    end
  end
endmodule
