// Functional model of the ECP5 DELAYG, simulation only
module DELAYG (
  input  wire A,
  output wire Z
);
`ifdef TB_RGMII_TIMING
  timeunit 1ns;
  timeprecision 1ps;
`endif

  parameter DEL_MODE  = "USER_DEFINED";
  parameter DEL_VALUE = 0;

`ifdef TB_RGMII_TIMING
  // Transport delay of DEL_VALUE taps, with the tap size from the testbench. A planted-fault
  // run can also replace the tap count of every instance.
  real    tap_ps;
  integer taps;
  reg     delayed;

  initial begin
    taps = DEL_VALUE;
    if (!$value$plusargs("delayg_tap_ps=%f", tap_ps))
      $fatal(1, "DELAYG %m: a timing run needs +delayg_tap_ps");
    void'($value$plusargs("delayg_taps=%d", taps));
  end

  // Changes wait in a queue. An intra-assignment delay would not do, because Verilator holds
  // up the process for the delay and drops the changes that come meanwhile.
  real  due_ns [$];
  reg   due_value [$];
  event pushed;

  always @(A) begin
    due_ns.push_back($realtime + taps * tap_ps / 1000.0);
    due_value.push_back(A);
    -> pushed;
  end

  initial forever begin
    if (due_ns.size() == 0) @(pushed);
    #(due_ns[0] - $realtime);
    void'(due_ns.pop_front());
    delayed = due_value.pop_front();
  end

  assign Z = delayed;
`else
  // Outside the RGMII timing runs no delay is modelled. The taps only move the capture inside
  // the receive window, which the I/O budget checks on the routed image, and a delay here
  // would shift every bench's sampling.
  assign Z = A;
`endif

  initial begin
    if (DEL_MODE != "USER_DEFINED" || DEL_VALUE < 0 || DEL_VALUE > 127) begin
      $fatal(1, "DELAYG %m: DEL_MODE %0s with DEL_VALUE %0d is not a fixed delay of 0 to 127 taps",
             DEL_MODE, DEL_VALUE);
    end
  end
endmodule
