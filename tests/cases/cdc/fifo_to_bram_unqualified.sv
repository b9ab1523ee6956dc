// The same read started by a local strobe
module fifo_to_bram_unqualified (
  input  logic        clk_a,
  input  logic        rst_a,
  input  logic        clk_b,
  input  logic        rst_b,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic        take,
  input  logic        fill,
  input  logic [8:0]  fill_addr,
  output logic        wr_ready,
  output logic [35:0] table_word
);
  fifo_to_bram #(.QUALIFIED(1'b0)) u_read (.*);
endmodule
