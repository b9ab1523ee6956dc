// One channel's framer FIFO, 512 x 36 in one block RAM, written in sys_clk, read in egress_clk.
// Besides its word pointer the write side counts the packets it has completed and passes that
// count to the read side in gray code. The read side turns it into two registered flags, a
// whole packet at the head and a second one behind it, so the link multiplexer never looks at
// a FIFO level. A fetch shows its word on rd_word four cycles later, for one cycle, and
// rd_word is zero otherwise, which lets the multiplexer gather the 32 channels with an OR tree.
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
  input  logic        rd_done,
  output read_word_t  rd_word,
  output logic        rd_ready,
  output logic        rd_more
);
  // At least 18 words per packet, so at most 28 packets are ever held
  localparam int PACKET_BITS = 6;

  function automatic logic [9:0] to_gray(input logic [9:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [9:0] from_gray(input logic [9:0] g);
    logic [9:0] b;
    b[9] = g[9];
    for (int i = 8; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_gray(input logic [PACKET_BITS-1:0] b);
    return b ^ (b >> 1);
  endfunction

  function automatic logic [PACKET_BITS-1:0] packet_binary(input logic [PACKET_BITS-1:0] g);
    logic [PACKET_BITS-1:0] b;
    b[PACKET_BITS-1] = g[PACKET_BITS-1];
    for (int i = PACKET_BITS - 2; i >= 0; i--) b[i] = b[i+1] ^ g[i];
    return b;
  endfunction

  logic [9:0] rd_ptr, rd_gray;
  logic       fetch, advance, done, fetched, held;
  read_word_t ram_word, ram_held;

  // Write side
  logic [9:0]             wr_ptr, rd_seen, used;
  logic [PACKET_BITS-1:0] wr_packets, wr_packets_gray;
  (* async_reg = "true" *) logic [9:0] rd_gray_meta, rd_gray_sync;
  logic                   waiting, accept, full, write;

  assign accept = wr_en && (wr_word.first || !waiting);
  assign write  = accept && !full;
  assign used   = wr_ptr - rd_seen;

  // Full is registered, and rd_seen can only have moved on since, so it errs on the full
  // side. Space freed by a read is only used after its departure has gone round the core.
  always_ff @(posedge wr_clk or posedge wr_fence) begin
    if (wr_fence) begin
      wr_ptr          <= '0;
      wr_packets      <= '0;
      wr_packets_gray <= '0;
      rd_gray_meta    <= '0;
      rd_gray_sync    <= '0;
      rd_seen         <= '0;
      full            <= 1'b0;
      waiting         <= 1'b1;
      wr_overflow     <= 1'b0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_seen      <= from_gray(rd_gray_sync);
      wr_overflow  <= accept && full;
      full         <= write ? used >= 10'(FRAMER_WORDS - 1) : used >= 10'(FRAMER_WORDS);

      // After a fence the write side drops words up to the next packet start, because the
      // shell may still be in the middle of a packet that began before the clear.
      if (write) begin
        wr_ptr  <= wr_ptr + 1'b1;
        waiting <= 1'b0;
      end
      if (write && wr_word.last) begin
        wr_packets      <= wr_packets + 1'b1;
        wr_packets_gray <= packet_gray(wr_packets + 1'b1);
      end
    end
  end

  tm_sdpram_dc #(.WIDTH(36), .DEPTH(FRAMER_WORDS)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (write),
    .wr_addr (wr_ptr[8:0]),
    .wr_data (wr_word),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[8:0]),
    .rd_data (ram_word)
  );

  // Read side. The multiplexer's controls are registered here first, because they come
  // from one place in the die to 32 block RAMs spread over it.
  logic [PACKET_BITS-1:0] packets_seen, rd_packets, waiting_packets;
  (* async_reg = "true" *) logic [PACKET_BITS-1:0] wr_packets_gray_meta, wr_packets_gray_sync;

  assign waiting_packets = packets_seen - rd_packets;

  // The flags lag rd_done by two cycles. Packets only ever arrive, so an old flag can miss a
  // packet but never shows one that is not there.
  always_ff @(posedge rd_clk or posedge rd_fence) begin
    if (rd_fence) begin
      rd_ptr          <= '0;
      rd_gray         <= '0;
      rd_packets      <= '0;
      wr_packets_gray_meta <= '0;
      wr_packets_gray_sync <= '0;
      packets_seen    <= '0;
      rd_ready        <= 1'b0;
      rd_more         <= 1'b0;
      fetch           <= 1'b0;
      advance         <= 1'b0;
      done            <= 1'b0;
      fetched         <= 1'b0;
      held            <= 1'b0;
    end else begin
      fetch           <= rd_fetch;
      advance         <= rd_advance;
      done            <= rd_done;
      wr_packets_gray_meta <= wr_packets_gray;
      wr_packets_gray_sync <= wr_packets_gray_meta;
      packets_seen    <= packet_binary(wr_packets_gray_sync);
      rd_ready        <= waiting_packets != '0;
      rd_more         <= waiting_packets > PACKET_BITS'(1);
      fetched         <= fetch;
      held            <= fetched;
      if (advance) begin
        rd_ptr  <= rd_ptr + 1'b1;
        rd_gray <= to_gray(rd_ptr + 1'b1);
      end
      if (done) rd_packets <= rd_packets + 1'b1;
    end
  end

  // The block RAM is slow to its output, so its word is taken by a register that has no
  // other load and stays next to it, and only the register behind that feeds the gathering.
  always_ff @(posedge rd_clk) begin
    ram_held <= ram_word;
    rd_word  <= held ? ram_held : '0;
  end

`ifndef SYNTHESIS
  always_ff @(posedge wr_clk) begin
    if (wr_overflow) $error("tm_framer_fifo: overflow");
  end
`endif
endmodule
