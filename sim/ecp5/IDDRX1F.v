// Behavioural model of the ECP5 IDDRX1F, simulation only
module IDDRX1F (
  input  wire D,
  input  wire SCLK,
  input  wire RST,
  output reg  Q0,
  output reg  Q1
);
`ifdef TB_RGMII_TIMING
  timeunit 1ns;
  timeprecision 1ps;
`endif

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

`ifdef TB_RGMII_TIMING
  // Setup and hold at both clock edges, from the Trellis timing database
  localparam real SETUP_NS = 0.305;
  localparam real HOLD_NS  = 0.197;

  real    last_data_ns  = -1.0e9;
  real    last_clock_ns = -1.0e9;
  real    least_setup_ns = 1.0e9;
  real    least_hold_ns  = 1.0e9;
  integer checked_edges = 0;

  // Slack is kept for the testbench, which compares the least of each with the budget
  always @(D) begin
    if ($realtime - last_clock_ns - HOLD_NS < least_hold_ns)
      least_hold_ns = $realtime - last_clock_ns - HOLD_NS;
    if ($realtime - last_clock_ns < HOLD_NS)
      $error("IDDRX1F %m: hold violation, D changed %0.3f ns after the clock edge, %0.3f ns needed",
             $realtime - last_clock_ns, HOLD_NS);
    last_data_ns = $realtime;
  end

  always @(SCLK) begin
    if ($realtime > 0.0 && (SCLK === 1'b0 || SCLK === 1'b1)) begin
      checked_edges = checked_edges + 1;
      if ($realtime - last_data_ns - SETUP_NS < least_setup_ns)
        least_setup_ns = $realtime - last_data_ns - SETUP_NS;
      if ($realtime - last_data_ns < SETUP_NS)
        $error("IDDRX1F %m: setup violation, D changed %0.3f ns before the clock edge, %0.3f ns needed",
               $realtime - last_data_ns, SETUP_NS);
      last_clock_ns = $realtime;
    end
  end
`endif
endmodule
