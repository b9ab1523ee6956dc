// One channel's framer FIFO, 512 x 36 in one block RAM, written in sys_clk, read in egress_clk
module tm_framer_fifo
  import tm_pkg::*;
(
  input  logic        wr_clk,
  input  logic        wr_fence,
  input  logic        wr_en,
  input  read_word_t  wr_word,
  output logic        wr_overflow,

  input  logic        rd_clk,
  input  logic        rd_fence,
  input  logic        rd_fetch,
  input  logic        rd_advance,
  output read_word_t  rd_word,
  output logic [9:0]  rd_level
);
  function automatic logic [9:0] to_gray(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [9:0] rd_ptr, rd_gray, wr_seen;
  read_word_t ram_word;

  // Write side
  logic [9:0] wr_ptr, wr_gray, rd_seen;
  (* async_reg = "true" *) logic [9:0] rd_gray_meta, rd_gray_sync;
  logic       waiting, accept, full, write;

  assign accept = wr_en && (wr_word.first || !waiting);
  assign full   = (wr_ptr - rd_seen) == 10'd512;
  assign write  = accept && !full;

  // After a fence the write side drops words up to the next packet start, because the
  // shell may still be in the middle of a packet that began before the clear.
  always_ff @(posedge wr_clk or posedge wr_fence) begin
    if (wr_fence) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_seen      <= '0;
      waiting      <= 1'b1;
      wr_overflow  <= 1'b0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_seen      <= from_gray(rd_gray_sync);
      wr_overflow  <= accept && full;
      if (write) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
        waiting <= 1'b0;
      end
    end
  end

  tm_sdpram_dc #(.WIDTH(36), .DEPTH(FRAMER_WORDS)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (wr_word),
    .rd_clk  (rd_clk),
    .rd_en   (rd_fetch),
    .rd_addr (rd_ptr[8:0]),
    .rd_data (ram_word)
  );

  // The read word is registered next to its block RAM, so the multiplexer's 32-way select
  // starts from a flop and not from the block RAM output.
  always_ff @(posedge rd_clk) rd_word <= ram_word;

  // Read side
  (* async_reg = "true" *) logic [9:0] wr_gray_meta, wr_gray_sync;

  always_ff @(posedge rd_clk or posedge rd_fence) begin
    if (rd_fence) begin
      rd_ptr       <= '0;
      rd_gray      <= '0;
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      wr_seen      <= '0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      wr_seen      <= from_gray(wr_gray_sync);
      if (rd_advance) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
    end
  end

  assign rd_level = wr_seen - rd_ptr;

`ifndef SYNTHESIS
  always_ff @(posedge wr_clk) begin
    if (wr_overflow) $error("tm_framer_fifo: overflow");
  end
`endif
endmodule
