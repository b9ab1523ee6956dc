`timescale 1ns/1ps
// Error lines as the testbench models print them, for the runner's own tests
module tb_error_lines;
  string test_case = "clean";
  logic clock = 1'b0, data = 1'b0;
  logic q0, q1;

  IDDRX1F u_capture (.D(data), .SCLK(clock), .RST(1'b0), .Q0(q0), .Q1(q1));

  initial begin
    void'($value$plusargs("case=%s", test_case));
    repeat (4) begin
      #4 clock = 1'b1;
      #4 clock = 1'b0;
    end

    // Data 0.1 ns ahead of a rising edge, inside the model's setup time
    if (test_case == "setup") begin
      #3.9 data = 1'b1;
      #0.1 clock = 1'b1;
      #4 clock = 1'b0;
    end
    if (test_case == "model_error") $display("ERROR: modulator: %0t: frame 1 has 2 wrong bytes", $realtime);
    if (test_case == "fatal") $fatal(1, "model stopped");

    #10;
    if (test_case != "no_summary") $display("TB PASS");
    $finish;
  end
endmodule
