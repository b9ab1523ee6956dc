// Behavioural model of the ECP5 TRELLIS_IO pad, simulation only
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);
  generate
    if (DIR == "INPUT") begin : g_input
      assign O = B;
    end else begin : g_drive
      assign B = T ? 1'bz : I;
      assign O = B;
    end
  endgenerate
endmodule
