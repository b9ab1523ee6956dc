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
  // We fetch while the ring holds at most 18 bytes. A word reaches the ring four cycles after
  // the throttle has seen the occupancy, and a cycle model of this loop runs dry before a
  // CRC at 14 and peaks at 26 bytes with 18.
  localparam logic [5:0] FILL_LIMIT = 6'd18;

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
    WAIT,
    LOOK,
    SIZE,
    CHECK,
    DROP,
    SEND
  } mux_state_t;

  typedef enum logic [2:0] {
    KIND_SKIP,
    KIND_HEAD1,
    KIND_HEAD2,
    KIND_PAYLOAD,
    KIND_LAST
  } word_kind_t;

  // The deficit of the channel being served is kept in credit and written back every
  // cycle, so the array sees only registered write enables.
  mux_state_t              state;
  logic [CH_BITS-1:0]      current, next_channel;
  logic                    next_found;
  logic [11:0]             deficit [NUM_CHANNELS];
  logic [11:0]             credit;
  logic [NUM_CHANNELS-1:0] ready;
  logic [5:0]              occupancy, occupancy_next;
  logic                    room;

  // Channel choice ahead of PICK, from registered FIFO levels. A stale level can only make
  // us look at an empty FIFO, which CHECK then skips.
  localparam int GROUPS = NUM_CHANNELS / 4;

  // First set bit, found in groups of four to keep the logic shallow
  function automatic logic [CH_BITS-1:0] first_set(input logic [NUM_CHANNELS-1:0] v);
    logic [GROUPS-1:0] any;
    logic [1:0]        low [GROUPS];
    logic [CH_BITS-3:0] group;
    for (int g = 0; g < GROUPS; g++) begin
      any[g] = |v[4*g +: 4];
      low[g] = v[4*g] ? 2'd0 : v[4*g+1] ? 2'd1 : v[4*g+2] ? 2'd2 : 2'd3;
    end
    group = '0;
    for (int g = GROUPS - 1; g >= 0; g--) if (any[g]) group = (CH_BITS-2)'(g);
    return {group, low[group]};
  endfunction

  // The rotated vector is registered with the channel it was rotated for, so the choice
  // is two cycles old. PICK comes at most every fifth cycle, so it always sees the
  // current channel's successor.
  logic [NUM_CHANNELS-1:0] ready_after;
  logic [CH_BITS-1:0]      rotated_from;

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      ready        <= '0;
      ready_after  <= '0;
      rotated_from <= '0;
      next_found   <= 1'b0;
      next_channel <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) ready[c] <= level[c] != '0;
      ready_after  <= NUM_CHANNELS'({ready, ready} >> (current + 1'b1));
      rotated_from <= current;
      next_found   <= |ready_after;
      next_channel <= rotated_from + 1'b1 + first_set(ready_after);
    end
  end

  // Head word of the current channel, registered in LOOK
  logic                head_first;
  logic [15:0]         head_seq;
  logic [LEN_BITS-1:0] head_len, look_len;
  logic [9:0]          head_words, head_level, current_level;
  logic [11:0]         head_size;

  assign look_len = word[current].data[LEN_BITS-1:0];

  always_ff @(posedge clk) begin
    current_level <= level[current];
    if (state == LOOK) begin
      head_first <= word[current].first;
      head_seq   <= word[current].data[31:16];
      head_len   <= look_len;
      head_level <= level[current];
    end
    if (state == SIZE) begin
      head_words <= 10'((12'(head_len) + 12'd15) >> 2);
      head_size  <= 12'(head_len) + 12'(LINK_HEAD_BYTES + LINK_TAIL_BYTES);
    end
  end

  // Packet sequencer
  logic [9:0]          remaining, total_words;
  logic [LEN_BITS-1:0] frame_len;
  logic [15:0]         frame_seq;
  logic [CH_BITS-1:0]  frame_channel;
  logic                fetch_now, accept, sending;
  logic [NUM_CHANNELS-1:0] select;
  word_kind_t          fetch_kind;

  assign fetch_now = sending && room;
  assign accept    = head_first && head_level >= head_words && head_size <= credit;

  always_comb begin
    if (remaining == total_words) fetch_kind = KIND_SKIP;
    else if (remaining == total_words - 10'd1) fetch_kind = KIND_HEAD1;
    else if (remaining == total_words - 10'd2) fetch_kind = KIND_HEAD2;
    else if (remaining == 10'd1) fetch_kind = KIND_LAST;
    else fetch_kind = KIND_PAYLOAD;
  end

  always_comb begin
    fetch   = '0;
    advance = '0;
    case (state)
      PICK:  if (next_found && !hold) fetch[next_channel] = 1'b1;
      PEEK:  fetch = select;
      DROP:  advance = select;
      SEND:  if (fetch_now) begin
               fetch   = select;
               advance = select;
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
      credit       <= '0;
      sending      <= 1'b0;
      select       <= '0;
      for (int c = 0; c < NUM_CHANNELS; c++) deficit[c] <= '0;
    end else begin
      report_valid     <= 1'b0;
      deficit[current] <= credit;
      case (state)
        PICK: begin
          if (next_found && !hold) begin
            current <= next_channel;
            select  <= NUM_CHANNELS'(1) << next_channel;
            credit  <= ((next_channel == current) ? credit : deficit[next_channel]) + 12'(QUANTUM);
            state   <= WAIT;
          end
        end

        PEEK: state <= WAIT;

        WAIT: state <= LOOK;

        LOOK: state <= SIZE;

        SIZE: state <= CHECK;

        // A head word without the first flag can only follow a fence, so we drop it and
        // give up the channel's turn, as for an empty FIFO or a packet still being written.
        // An accepted packet is fetched again from its head word, which keeps the compare
        // results off the FIFO pointer enables.
        CHECK: begin
          if (head_level != '0 && !head_first) begin
            credit <= '0;
            state  <= DROP;
          end else if (head_level == '0 || head_level < head_words) begin
            credit <= '0;
            state  <= PICK;
          end else if (!accept) begin
            state <= PICK;
          end else begin
            credit           <= credit - head_size;
            frame_len        <= head_len;
            frame_seq        <= head_seq;
            frame_channel    <= current;
            total_words      <= head_words;
            remaining        <= head_words;
            sending          <= 1'b1;
            state            <= SEND;
          end
        end

        DROP: state <= PICK;

        // The level seen here is a cycle old and still counts the word advanced last
        // cycle, so more than two words means another packet has at least started.
        SEND: begin
          if (fetch_now) begin
            remaining <= remaining - 1'b1;
            if (remaining == 10'd1) begin
              sending      <= 1'b0;
              report_valid <= 1'b1;
              if (current_level > 10'd2 && !hold) begin
                state <= PEEK;
              end else begin
                credit <= '0;
                state  <= PICK;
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

  // Word arriving two cycles after its fetch, registered once more
  logic               fetched, fetched_late, arrive_valid;
  word_kind_t         fetched_kind, fetched_late_kind, arrive_kind;
  logic [CH_BITS-1:0] fetched_channel, fetched_late_channel;
  logic [1:0]         arrive_bytes;
  logic [31:0]        arrive_data;
  logic [15:0]        head_crc;

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      fetched      <= 1'b0;
      fetched_late <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      fetched      <= fetch_now;
      fetched_late <= fetched;
      arrive_valid <= fetched_late;
    end
  end

  always_ff @(posedge clk) begin
    fetched_kind         <= fetch_kind;
    fetched_channel      <= current;
    fetched_late_kind    <= fetched_kind;
    fetched_late_channel <= fetched_channel;
    arrive_kind          <= fetched_late_kind;
    arrive_bytes         <= word[fetched_late_channel].bytes;
    arrive_data          <= word[fetched_late_channel].data;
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

  // One CRC network per word length, so the byte count only selects at the end
  logic [31:0] crc_one, crc_two, crc_three, crc_four;

  assign crc_one   = crc32_bytes(payload_crc, arrive_data, 3'd1);
  assign crc_two   = crc32_bytes(payload_crc, arrive_data, 3'd2);
  assign crc_three = crc32_bytes(payload_crc, arrive_data, 3'd3);
  assign crc_four  = crc32_bytes(payload_crc, arrive_data, 3'd4);

  // The byte count is registered alongside the word it belongs to, so the ring's write
  // enables come straight from flops.
  logic       crc_next;
  logic [1:0] fetched_late_bytes;

  assign crc_next           = arrive_valid && arrive_kind == KIND_LAST;
  assign fetched_late_bytes = word[fetched_late_channel].bytes;

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      push_count <= '0;
    end else if (crc_next) begin
      push_count <= 3'd4;
    end else if (fetched_late) begin
      case (fetched_late_kind)
        KIND_SKIP: push_count <= 3'd0;
        KIND_LAST: push_count <= (fetched_late_bytes == 2'd0) ? 3'd4 : {1'b0, fetched_late_bytes};
        default:   push_count <= 3'd4;
      endcase
    end else begin
      push_count <= '0;
    end
  end

  always_comb begin
    push_bytes = '0;
    if (crc_due) begin
      push_bytes = ~payload_crc;
    end else begin
      case (arrive_kind)
        KIND_HEAD1: push_bytes = {8'(frame_len[LEN_BITS-1:8]), frame_len[7:0], 8'(frame_channel), LINK_START};
        KIND_HEAD2: push_bytes = {head_crc, frame_seq};
        default:    push_bytes = arrive_data;
      endcase
    end
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      crc_due     <= 1'b0;
      payload_crc <= '1;
    end else begin
      crc_due <= crc_next;
      if (crc_due) begin
        payload_crc <= '1;
      end else if (arrive_valid && arrive_kind == KIND_PAYLOAD) begin
        payload_crc <= crc_four;
      end else if (arrive_valid && arrive_kind == KIND_LAST) begin
        case (arrive_bytes)
          2'd1:    payload_crc <= crc_one;
          2'd2:    payload_crc <= crc_two;
          2'd3:    payload_crc <= crc_three;
          default: payload_crc <= crc_four;
        endcase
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

  assign align_now      = word_index == '0;
  assign occupancy_next = occupancy + 6'(push_count) - 6'(pop_count);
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
      room       <= 1'b1;
      word_index <= '0;
      link_word  <= {LINK_IDLE, LINK_IDLE, LINK_IDLE};
    end else begin
      ring_wr    <= ring_wr + 5'(push_count);
      ring_rd    <= ring_rd + 5'(pop_count);
      occupancy  <= occupancy_next;
      room       <= occupancy_next <= FILL_LIMIT;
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
