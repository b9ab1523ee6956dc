// Small first-word-fall-through FIFO in distributed RAM
module tm_lut_fifo #(
  parameter int WIDTH     = 32,
  parameter int DEPTH     = 16,
  parameter int ROOM      = 2,
  parameter int ADDR_BITS = $clog2(DEPTH)
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             full,
  output logic             almost_full,
  input  logic             pop,
  output logic [WIDTH-1:0] head,
  output logic             empty
);
  logic [WIDTH-1:0] mem [DEPTH];
  logic [ADDR_BITS:0] wr_ptr, rd_ptr, level;

  assign level = wr_ptr - rd_ptr;
  assign full  = wr_ptr == {~rd_ptr[ADDR_BITS], rd_ptr[ADDR_BITS-1:0]};
  // Low while at least ROOM entries are free
  assign almost_full = level > (ADDR_BITS+1)'(DEPTH - ROOM);
  assign empty = wr_ptr == rd_ptr;
  assign head  = mem[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (push && !full) mem[wr_ptr[ADDR_BITS-1:0]] <= push_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= '0;
      rd_ptr <= '0;
    end else begin
      if (push && !full) wr_ptr <= wr_ptr + 1'b1;
      if (pop && !empty) rd_ptr <= rd_ptr + 1'b1;
    end
  end
endmodule
