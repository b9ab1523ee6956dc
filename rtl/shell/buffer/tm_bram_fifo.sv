// First-word-fall-through FIFO in block RAM, one word per cycle each way
module tm_bram_fifo #(
  parameter int WIDTH      = 32,
  parameter int DEPTH      = 512,
  parameter bit OUTPUT_REG = 1'b0,
  parameter int ADDR_BITS  = $clog2(DEPTH)
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               push,
  input  logic [WIDTH-1:0]   push_data,
  output logic [ADDR_BITS:0] space,
  input  logic               pop,
  output logic [WIDTH-1:0]   head,
  output logic               valid
);
  logic [ADDR_BITS:0] wr_ptr, rd_ptr, rd_ptr_plus, rd_next;
  logic               full, write, take, pull;
  logic [WIDTH-1:0]   ram_head;
  logic               ram_valid;

  assign space   = (ADDR_BITS+1)'(DEPTH) - (wr_ptr - rd_ptr);
  assign full    = wr_ptr == {~rd_ptr[ADDR_BITS], rd_ptr[ADDR_BITS-1:0]};
  assign write   = push && !full;
  assign take    = pull && ram_valid;
  assign rd_next = take ? rd_ptr_plus : rd_ptr;

  tm_buffer_ram #(.WIDTH(WIDTH), .DEPTH(DEPTH)) u_mem (
    .clk     (clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[ADDR_BITS-1:0]),
    .wr_data (push_data),
    .rd_en   (1'b1),
    .rd_addr (rd_next[ADDR_BITS-1:0]),
    .rd_data (ram_head)
  );

  // A word is offered one cycle after its write, once the registered read has fetched it.
  // Valid is a flop whose two candidates are compared from flops, so a pop only steers a mux.
  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr      <= '0;
      rd_ptr      <= '0;
      rd_ptr_plus <= (ADDR_BITS+1)'(1);
      ram_valid   <= 1'b0;
    end else begin
      if (write) wr_ptr <= wr_ptr + 1'b1;
      rd_ptr    <= rd_next;
      if (take) rd_ptr_plus <= rd_ptr_plus + 1'b1;
      ram_valid <= take ? wr_ptr != rd_ptr_plus : wr_ptr != rd_ptr;
    end
  end

  // Optional output register, because the block RAM output alone takes about half the cycle.
  // It is refilled whenever it is empty or popped, so a word arrives one cycle later.
  if (OUTPUT_REG) begin : g_output_reg
    assign pull = !valid || pop;

    always_ff @(posedge clk) begin
      if (rst)       valid <= 1'b0;
      else if (pull) valid <= ram_valid;
      if (pull) head <= ram_head;
    end
  end else begin : g_direct
    assign pull  = pop;
    assign head  = ram_head;
    assign valid = ram_valid;
  end
endmodule
