// Two-flop synchronizer for a level
module tm_sync_bit #(
  parameter int          STAGES = 2,
  parameter logic        RESET_VALUE = 1'b0
) (
  input  logic clk,
  input  logic rst,
  input  logic in,
  output logic out
);
  (* async_reg = "true" *) logic [STAGES-1:0] chain;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) chain <= {STAGES{RESET_VALUE}};
    else     chain <= {chain[STAGES-2:0], in};
  end

  assign out = chain[STAGES-1];
endmodule
