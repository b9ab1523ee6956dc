// Link multiplexer. We take whole packets from the framer FIFOs in deficit round robin over
// wire bytes (header, payload and CRC-32), frame them and spread the byte stream over 24-bit
// link words with an ALIGN word every 256th word. Framed bytes pass through a 32-byte ring
// that fills at up to four bytes a cycle and drains at three, so once a packet has started
// the ring never runs dry before its CRC has gone out. While hold is asserted we finish the
// packet in progress and start no other, so a flush never cuts a packet on the link.
module tm_link_mux
  import tm_pkg::*;
#(
  parameter int QUANTUM = 1536
) (
  input  logic                                clk,
  input  logic                                fence,
  input  logic                                hold,
  output logic                                idle,

  input  logic [NUM_CHANNELS-1:0][9:0]        level,
  input  read_word_t [NUM_CHANNELS-1:0]       word,
  output logic [NUM_CHANNELS-1:0]             fetch,
  output logic [NUM_CHANNELS-1:0]             advance,

  output logic                                report_valid,
  output logic [CHANNEL_BITS-1:0]             report_channel,
  output logic [9:0]                          report_words,

  output logic [23:0]                         link_word
);
  localparam int CH_BITS = $clog2(NUM_CHANNELS);
  localparam logic [5:0] FILL_LIMIT = 6'd14;

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [31:0] data,
                                              input logic [2:0] count);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < count) begin
        c = c ^ {24'd0, data[8*k +: 8]};
        for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
      end
    end
    return c;
  endfunction

  typedef enum logic [2:0] {
    PICK,
    PEEK,
    LOOK,
    CHECK,
    SEND
  } mux_state_t;

  typedef enum logic [1:0] {
    KIND_HEAD1,
    KIND_HEAD2,
    KIND_PAYLOAD,
    KIND_LAST
  } word_kind_t;

  mux_state_t              state;
  logic [CH_BITS-1:0]      current, next_channel;
  logic                    next_found;
  logic [11:0]             deficit [NUM_CHANNELS];
  logic [NUM_CHANNELS-1:0] ready;
  logic [5:0]              occupancy;

  // Channel choice one cycle ahead, from registered FIFO levels. A level that is one cycle
  // old can only make us look at an empty FIFO, which CHECK then skips.
  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      ready        <= '0;
      next_found   <= 1'b0;
      next_channel <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) ready[c] <= level[c] != '0;
      next_found   <= 1'b0;
      next_channel <= current;
      for (int i = NUM_CHANNELS; i >= 1; i--) begin
        if (ready[CH_BITS'((32'(current) + i) % NUM_CHANNELS)]) begin
          next_found   <= 1'b1;
          next_channel <= CH_BITS'((32'(current) + i) % NUM_CHANNELS);
        end
      end
    end
  end

  // Head word of the current channel, registered in LOOK
  logic                head_first;
  logic [15:0]         head_seq;
  logic [LEN_BITS-1:0] head_len;
  logic [9:0]          head_words, head_level, current_level;
  logic [11:0]         head_size, head_deficit;

  always_ff @(posedge clk) begin
    current_level <= level[current];
    if (state == LOOK) begin
      head_first   <= word[current].first;
      head_seq     <= word[current].data[31:16];
      head_len     <= word[current].data[LEN_BITS-1:0];
      head_level   <= level[current];
      head_deficit <= deficit[current];
    end
  end

  assign head_words = 10'((12'(head_len) + 12'd15) >> 2);
  assign head_size  = 12'(head_len) + 12'(LINK_HEAD_BYTES + LINK_TAIL_BYTES);

  // Packet sequencer
  logic [9:0]          remaining, total_words;
  logic [LEN_BITS-1:0] frame_len;
  logic [15:0]         frame_seq;
  logic [CH_BITS-1:0]  frame_channel;
  logic                fetch_now, accept;
  word_kind_t          fetch_kind;

  assign fetch_now = state == SEND && remaining != '0 && occupancy <= FILL_LIMIT;
  assign accept    = head_first && head_level >= head_words && head_size <= head_deficit;

  always_comb begin
    if (remaining == total_words - 10'd1) fetch_kind = KIND_HEAD1;
    else if (remaining == total_words - 10'd2) fetch_kind = KIND_HEAD2;
    else if (remaining == 10'd1) fetch_kind = KIND_LAST;
    else fetch_kind = KIND_PAYLOAD;
  end

  always_comb begin
    fetch   = '0;
    advance = '0;
    case (state)
      PICK:  if (next_found && !hold) fetch[next_channel] = 1'b1;
      PEEK:  fetch[current] = 1'b1;
      CHECK: if (head_level != '0 && (!head_first || accept)) advance[current] = 1'b1;
      SEND:  if (fetch_now) begin
               fetch[current]   = 1'b1;
               advance[current] = 1'b1;
             end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      state        <= PICK;
      current      <= '0;
      remaining    <= '0;
      total_words  <= '0;
      report_valid <= 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) deficit[c] <= '0;
    end else begin
      report_valid <= 1'b0;
      case (state)
        PICK: begin
          if (next_found && !hold) begin
            current               <= next_channel;
            deficit[next_channel] <= deficit[next_channel] + 12'(QUANTUM);
            state                 <= LOOK;
          end
        end

        PEEK: state <= LOOK;

        LOOK: state <= CHECK;

        // A head word without the first flag can only follow a fence, so we drop it and
        // give up the channel's turn, as for an empty FIFO or a packet still being written.
        CHECK: begin
          if (head_level == '0 || !head_first || head_level < head_words) begin
            deficit[current] <= '0;
            state            <= PICK;
          end else if (!accept) begin
            state <= PICK;
          end else begin
            deficit[current] <= head_deficit - head_size;
            frame_len        <= head_len;
            frame_seq        <= head_seq;
            frame_channel    <= current;
            total_words      <= head_words;
            remaining        <= head_words - 10'd1;
            state            <= SEND;
          end
        end

        // The level seen here is a cycle old and still counts the word advanced last
        // cycle, so more than two words means another packet has at least started.
        SEND: begin
          if (fetch_now) begin
            remaining <= remaining - 1'b1;
            if (remaining == 10'd1) begin
              report_valid <= 1'b1;
              if (current_level > 10'd2 && !hold) begin
                state <= PEEK;
              end else begin
                deficit[current] <= '0;
                state            <= PICK;
              end
            end
          end
        end

        default: state <= PICK;
      endcase
    end
  end

  assign idle           = state == PICK;
  assign report_channel = CHANNEL_BITS'(frame_channel);
  assign report_words   = total_words;

  // Word arriving from the block RAM one cycle after its fetch, registered once more
  logic               fetched, arrive_valid;
  word_kind_t         fetched_kind, arrive_kind;
  logic [CH_BITS-1:0] fetched_channel;
  logic [1:0]         arrive_bytes;
  logic [31:0]        arrive_data;
  logic [15:0]        head_crc;

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      fetched      <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetched      <= fetch_now;
      arrive_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    fetched_kind    <= fetch_kind;
    fetched_channel <= current;
    arrive_kind     <= fetched_kind;
    arrive_bytes    <= word[fetched_channel].bytes;
    arrive_data     <= word[fetched_channel].data;
  end

  always_ff @(posedge clk) begin
    logic [15:0] c;
    c = crc16_byte(16'hFFFF, LINK_START);
    c = crc16_byte(c, 8'(frame_channel));
    c = crc16_byte(c, frame_len[7:0]);
    c = crc16_byte(c, 8'(frame_len[LEN_BITS-1:8]));
    c = crc16_byte(c, frame_seq[7:0]);
    c = crc16_byte(c, frame_seq[15:8]);
    head_crc <= c;
  end

  // Bytes into the ring
  logic [31:0] payload_crc;
  logic        crc_due;
  logic [2:0]  push_count;
  logic [31:0] push_bytes;
  logic [2:0]  last_count;

  assign last_count = (arrive_bytes == 2'd0) ? 3'd4 : {1'b0, arrive_bytes};

  always_comb begin
    push_count = '0;
    push_bytes = '0;
    if (crc_due) begin
      push_count = 3'd4;
      push_bytes = ~payload_crc;
    end else if (arrive_valid) begin
      case (arrive_kind)
        KIND_HEAD1: begin
          push_count = 3'd4;
          push_bytes = {8'(frame_len[LEN_BITS-1:8]), frame_len[7:0], 8'(frame_channel), LINK_START};
        end
        KIND_HEAD2: begin
          push_count = 3'd4;
          push_bytes = {head_crc, frame_seq};
        end
        KIND_PAYLOAD: begin
          push_count = 3'd4;
          push_bytes = arrive_data;
        end
        KIND_LAST: begin
          push_count = last_count;
          push_bytes = arrive_data;
        end
      endcase
    end
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      crc_due     <= 1'b0;
      payload_crc <= '1;
    end else begin
      crc_due <= arrive_valid && arrive_kind == KIND_LAST;
      if (crc_due) begin
        payload_crc <= '1;
      end else if (arrive_valid && arrive_kind == KIND_PAYLOAD) begin
        payload_crc <= crc32_bytes(payload_crc, arrive_data, 3'd4);
      end else if (arrive_valid && arrive_kind == KIND_LAST) begin
        payload_crc <= crc32_bytes(payload_crc, arrive_data, last_count);
      end
    end
  end

  // Byte ring and link words
  logic [7:0]  ring [32];
  logic [4:0]  ring_wr, ring_rd;
  logic [1:0]  pop_count;
  logic [7:0]  word_index;
  logic        align_now;
  logic [23:0] out_bytes;

  assign align_now = word_index == '0;
  assign pop_count = align_now ? 2'd0 : (occupancy >= 6'd3 ? 2'd3 : occupancy[1:0]);

  always_comb begin
    for (int j = 0; j < 3; j++) begin
      out_bytes[8*j +: 8] = (2'(j) < pop_count) ? ring[ring_rd + 5'(j)] : LINK_IDLE;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (3'(k) < push_count) ring[ring_wr + 5'(k)] <= push_bytes[8*k +: 8];
    end
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      ring_wr    <= '0;
      ring_rd    <= '0;
      occupancy  <= '0;
      word_index <= '0;
      link_word  <= {LINK_IDLE, LINK_IDLE, LINK_IDLE};
    end else begin
      ring_wr    <= ring_wr + 5'(push_count);
      ring_rd    <= ring_rd + 5'(pop_count);
      occupancy  <= occupancy + 6'(push_count) - 6'(pop_count);
      word_index <= word_index + 1'b1;
      link_word  <= align_now ? LINK_ALIGN : out_bytes;
    end
  end

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (7'(occupancy) + 7'(push_count) > 7'd32) $error("tm_link_mux: byte ring overflow");
  end
`endif
endmodule
