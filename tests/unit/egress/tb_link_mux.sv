// Framer FIFOs and link multiplexer against the link decoder
`timescale 1ns / 1ps
module tb_link_mux;
  import tm_pkg::*;
  import tb_link_pkg::*;

  localparam int QUANTUM = 1536;

  logic sys_clk = 1'b0, egress_clk = 1'b0;
  logic sys_fence = 1'b1, egress_fence = 1'b1;
  always #4.0   sys_clk    = ~sys_clk;
  always #4.013 egress_clk = ~egress_clk;

  int breaking;
  initial if (!$value$plusargs("break=%d", breaking)) breaking = 0;

  // Device under test
  logic [NUM_CHANNELS-1:0]       wr_en, overflow, fetch, advance, done, ready, more;
  read_word_t                    wr_word;
  read_word_t [NUM_CHANNELS-1:0] word;
  logic                          report_valid;
  logic [CHANNEL_BITS-1:0]       report_channel;
  logic [9:0]                    report_words;
  logic [23:0]                   link_word;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_fifo
    tm_framer_fifo u_fifo (
      .wr_clk (sys_clk), .wr_fence (sys_fence), .wr_en (wr_en[c]), .wr_word (wr_word),
      .wr_overflow (overflow[c]),
      .rd_clk (egress_clk), .rd_fence (egress_fence), .rd_fetch (fetch[c]),
      .rd_advance (advance[c]), .rd_done (done[c]), .rd_word (word[c]), .rd_ready (ready[c]),
      .rd_more (more[c])
    );
  end

  tm_link_mux u_mux (
    .clk (egress_clk), .fence (egress_fence), .hold (1'b0), .idle (), .ready (ready), .more (more), .word (word),
    .fetch (fetch), .advance (advance), .done (done), .report_valid (report_valid), .report_channel (report_channel),
    .report_words (report_words), .link_word (link_word)
  );

  // Writer, keeping every FIFO backlogged
  int written [NUM_CHANNELS];
  int departed [NUM_CHANNELS];
  int next_seq [NUM_CHANNELS];
  int lengths [NUM_CHANNELS][256];
  logic starve;
  int writing, word_number, words_total, cur_len, cur_seq;
  int seed;

  // Random lengths stay below 761 bytes, so two whole packets fit in a framer FIFO and the
  // channel can stay backlogged. With longer ones it often holds a single packet, its deficit
  // is dropped as for an empty queue, and the share check would measure the writer.
  function automatic int packet_len(input int channel, input int seq);
    case (channel % 4)
      0:       return MAX_PACKET;
      1:       return MIN_PACKET + 4;
      2:       return MIN_PACKET + ((seq * 389 + channel * 97) % 701);
      default: return 300 + (seq % 4);
    endcase
  endfunction

  function automatic logic [31:0] payload_word(input int channel, input int seq, input int index);
    logic [31:0] w;
    for (int b = 0; b < 4; b++) w[8*b +: 8] = payload_byte(channel, seq, 4 * index + b);
    return w;
  endfunction

  always @(posedge egress_clk) begin
    if (report_valid) departed[report_channel] += int'(report_words);
  end

  initial begin
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      written[c] = 0; departed[c] = 0; next_seq[c] = 0;
    end
    writing = -1;
    starve  = 1'b0;
    wr_en   = '0;
    wr_word = '0;
  end

  always @(posedge sys_clk) begin
    wr_en <= '0;
    if (!sys_fence) begin
      if (writing < 0) begin
        int best, best_free;
        best = -1;
        best_free = 0;
        for (int k = 0; k < NUM_CHANNELS; k++) begin
          int c, need, free;
          c = (seed + k) % NUM_CHANNELS;
          need = 3 + (packet_len(c, next_seq[c]) + 3) / 4;
          free = FRAMER_WORDS - (written[c] - departed[c]);
          if (!(starve && c == 3) && free >= need && free > best_free) begin
            best = c;
            best_free = free;
          end
        end
        seed = seed + 1;
        if (best >= 0) begin
          writing     = best;
          cur_seq     = next_seq[best];
          cur_len     = packet_len(best, cur_seq);
          lengths[best][cur_seq % 256] = cur_len;
          words_total = 3 + (cur_len + 3) / 4;
          word_number = 0;
          next_seq[best]++;
        end
      end
      if (writing >= 0) begin
        logic        last;
        logic [31:0] data;
        last = word_number == words_total - 1;
        case (word_number)
          0:       data = {cur_seq[15:0], 5'd0, cur_len[10:0]};
          1:       data = word_number;
          2:       data = {4'd0, writing[11:0], 5'd0, cur_len[10:0]};
          default: data = payload_word(writing, cur_seq, word_number - 3);
        endcase
        if (last && cur_len % 4 != 0)
          for (int b = cur_len % 4; b < 4; b++) data[8*b +: 8] = 8'd0;
        wr_word <= {word_number == 0, last, last ? cur_len[1:0] : 2'd0, data};
        wr_en[writing] <= 1'b1;
        written[writing]++;
        word_number++;
        if (word_number == words_total) writing = -1;
      end
    end
  end

  // Link taps, with the faults the checks must catch
  logic [23:0] tapped;
  logic        tap_valid;
  int          starts, flip_left, cycle;

  initial begin
    starts = 0; flip_left = -1; cycle = 0;
  end

  always @(posedge egress_clk) begin
    logic [23:0] w;
    w = link_word;
    cycle++;
    if (w != LINK_ALIGN && !egress_fence) begin
      for (int j = 0; j < 3; j++) begin
        if (flip_left == 0) begin
          w[8*j] = !w[8*j];
          flip_left = -1;
        end else if (flip_left > 0) begin
          flip_left--;
        end
        if (w[8*j +: 8] == LINK_START) begin
          starts++;
          if (starts == 100 && breaking == 1) flip_left = 0;
          if (starts == 100 && breaking == 2) flip_left = 19;
        end
      end
    end
    tapped    <= w;
    tap_valid <= !(breaking == 3 && cycle == 20000);
  end

  logic packet_valid;
  int   packet_channel, packet_len_seen, packet_seq, errors, packets, aligns;

  tb_link_decoder u_decoder (
    .clk (egress_clk), .word_valid (tap_valid), .link_word (tapped),
    .packet_valid (packet_valid), .packet_channel (packet_channel), .packet_len (packet_len_seen),
    .packet_seq (packet_seq), .errors (errors), .packets (packets), .aligns (aligns)
  );

  // Order, length and share per channel
  int  expect_seq [NUM_CHANNELS];
  longint share [NUM_CHANNELS];
  int  failures;
  logic measuring;

  initial begin
    failures = 0;
    measuring = 1'b0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      expect_seq[c] = 0; share[c] = 0;
    end
  end

  always @(posedge egress_clk) begin
    if (packet_valid) begin
      if (packet_seq != expect_seq[packet_channel]) begin
        failures++;
        $display("%t channel %0d seq %0d, expected %0d", $realtime, packet_channel, packet_seq,
                 expect_seq[packet_channel]);
      end
      if (packet_len_seen != lengths[packet_channel][packet_seq % 256]) begin
        failures++;
        $display("%t channel %0d seq %0d length %0d, expected %0d", $realtime, packet_channel,
                 packet_seq, packet_len_seen, lengths[packet_channel][packet_seq % 256]);
      end
      expect_seq[packet_channel] = packet_seq + 1;
      if (measuring) share[packet_channel] += longint'(packet_len_seen + LINK_HEAD_BYTES + LINK_TAIL_BYTES);
    end
  end

  always @(posedge sys_clk) begin
    if (|overflow) begin
      failures++;
      $display("%t framer FIFO overflow %h", $realtime, overflow);
    end
  end

  initial begin
    longint low, high;
    #200;
    sys_fence = 1'b0;
    #40;
    egress_fence = 1'b0;
    #300000;
    measuring = 1'b1;
    if (breaking == 4) starve = 1'b1;
    #1000000;
    measuring = 1'b0;
    low = share[0];
    high = share[0];
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      if (share[c] < low)  low  = share[c];
      if (share[c] > high) high = share[c];
    end
    $display("link: %0d packets, %0d ALIGN words, wire bytes per channel %0d to %0d",
             packets, aligns, low, high);
    for (int c = 0; c < NUM_CHANNELS; c++) $write(" %0d", share[c]);
    $display("");
    if (high - low > QUANTUM + 2 * (MAX_PACKET + LINK_HEAD_BYTES + LINK_TAIL_BYTES)) begin
      failures++;
      $display("DRR share spread %0d bytes is above one quantum and two packets", high - low);
    end
    if (packets < 1000) begin
      failures++;
      $display("only %0d packets decoded", packets);
    end
    if (errors + failures == 0) $display("PASS tb_link_mux");
    else $display("FAIL tb_link_mux: %0d decoder errors, %0d check failures", errors, failures);
    $finish;
  end
endmodule
