// Link multiplexer. We take whole packets from the framer FIFOs in deficit round robin over
// wire bytes (header, payload and CRC-32) and frame them. Each packet is padded with IDLE
// bytes to a whole number of 32-bit words, so the framer pushes at most one word a cycle
// into a 16-word ring, and a gearbox turns the four bytes of each word into three per link
// word, with an ALIGN word every 256th word. While hold is asserted we finish the packet in
// progress and start no other, so a flush never cuts a packet on the link.
module tm_link_mux
  import tm_pkg::*;
#(
  parameter int QUANTUM = 1536
) (
  input  logic                          clk,
  input  logic                          fence,
  input  logic                          hold,
  output logic                          idle,

  input  logic [NUM_CHANNELS-1:0]       ready,
  input  logic [NUM_CHANNELS-1:0]       more,
  input  read_word_t [NUM_CHANNELS-1:0] word,
  output logic [NUM_CHANNELS-1:0]       fetch,
  output logic [NUM_CHANNELS-1:0]       advance,
  output logic [NUM_CHANNELS-1:0]       done,

  output logic                          report_valid,
  output logic [CHANNEL_BITS-1:0]       report_channel,
  output logic [9:0]                    report_words,

  output logic [23:0]                   link_word
);
  localparam int CH_BITS   = $clog2(NUM_CHANNELS);
  localparam int QUADS     = NUM_CHANNELS / 4;
  localparam int OCTETS    = NUM_CHANNELS / 8;

  // A word reaches the ring eight cycles after its fetch. The throttle lets at most 15 words
  // be fetched and not yet taken by the gearbox, so the 16-word ring never overflows, and
  // while it throttles the ring holds about six words, which last eight cycles.
  localparam int          RING_WORDS = 16;
  localparam logic [4:0]  FETCH_LIMIT = 5'(RING_WORDS - 2);
  localparam logic [31:0] IDLE_WORD  = {4{LINK_IDLE}};

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc ^ {data, 8'd0};
    for (int i = 0; i < 8; i++) c = c[15] ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  function automatic logic [31:0] crc32_bytes(input logic [31:0] crc, input logic [31:0] data,
                                              input int count);
    logic [31:0] c;
    c = crc;
    for (int k = 0; k < count; k++) begin
      c = c ^ {24'd0, data[8*k +: 8]};
      for (int i = 0; i < 8; i++) c = c[0] ? ((c >> 1) ^ 32'hEDB88320) : (c >> 1);
    end
    return c;
  endfunction

  // The CRC step is linear in {data, crc}, so each result bit is the parity of a fixed set of
  // input bits. Written that way synthesis builds balanced XOR trees of three levels instead
  // of the eight-level chain that the bytewise loop gives.
  function automatic logic [63:0] crc32_taps(input logic [4:0] result_bit, input int count);
    logic [63:0] taps;
    logic [63:0] unit;
    logic [31:0] c;
    for (int j = 0; j < 64; j++) begin
      unit    = 64'd1 << j;
      c       = crc32_bytes(unit[31:0], unit[63:32], count);
      taps[j] = c[result_bit];
    end
    return taps;
  endfunction

  function automatic logic [15:0] header_crc(input logic [39:0] fields);
    logic [15:0] c;
    c = crc16_byte(16'hFFFF, LINK_START);
    for (int k = 0; k < 5; k++) c = crc16_byte(c, fields[8*k +: 8]);
    return c;
  endfunction

  function automatic logic [39:0] header_taps(input logic [3:0] result_bit);
    logic [39:0] taps;
    logic [15:0] c;
    for (int j = 0; j < 40; j++) begin
      c       = header_crc(40'd1 << j) ^ header_crc(40'd0);
      taps[j] = c[result_bit];
    end
    return taps;
  endfunction

  // Index of the first of four set bits, where the fourth needs no look
  function automatic logic [1:0] first_of_four(input logic [2:0] v);
    return v[0] ? 2'd0 : v[1] ? 2'd1 : v[2] ? 2'd2 : 2'd3;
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
    KIND_NONE,
    KIND_SKIP,
    KIND_HEAD1,
    KIND_HEAD2,
    KIND_PAYLOAD,
    KIND_LAST
  } word_kind_t;

  mux_state_t              state;
  logic [CH_BITS-1:0]      current;
  logic [NUM_CHANNELS-1:0] select;
  logic [11:0]             deficit [NUM_CHANNELS];
  logic [11:0]             credit;

  // Channel choice. The next channel with a whole packet after the current one is found in
  // five register stages. PICK comes at least nine cycles after current last changed, so
  // the choice it sees always belongs to the current channel.
  logic [NUM_CHANNELS-1:0] later, all_ready;
  logic [QUADS-1:0]        later_any, all_any, later_first, all_first;
  logic [1:0]              later_low [QUADS];
  logic [1:0]              all_low [QUADS];
  logic                    later_found, all_found;
  logic [NUM_CHANNELS-1:0] next_onehot, pick_onehot;
  logic [CH_BITS-1:0]      next_channel, pick_channel;
  logic [11:0]             next_deficit;
  logic                    next_found, pick_found, pick_same;
  logic [11:0]             pick_deficit;

  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++) later[c] <= ready[c] && CH_BITS'(c) > current;
    all_ready <= ready;

    for (int q = 0; q < QUADS; q++) begin
      later_any[q]   <= |later[4*q +: 4];
      later_low[q]   <= first_of_four(later[4*q +: 3]);
      all_any[q] <= |all_ready[4*q +: 4];
      all_low[q] <= first_of_four(all_ready[4*q +: 3]);
    end

    later_found   <= |later_any;
    all_found <= |all_any;
    for (int q = 0; q < QUADS; q++) begin
      later_first[q]   <= later_any[q] && !(|(later_any & QUADS'((1 << q) - 1)));
      all_first[q] <= all_any[q] && !(|(all_any & QUADS'((1 << q) - 1)));
    end
  end

  // One-hot reads, an OR of gated terms rather than a priority chain
  always_comb begin
    next_channel = '0;
    next_deficit = '0;
    for (int c = 0; c < NUM_CHANNELS; c++) begin
      next_channel = next_channel | (next_onehot[c] ? CH_BITS'(c) : '0);
      next_deficit = next_deficit | (next_onehot[c] ? deficit[c] : '0);
    end
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      next_onehot  <= '0;
      next_found   <= 1'b0;
      pick_onehot  <= '0;
      pick_channel <= '0;
      pick_found   <= 1'b0;
      pick_same    <= 1'b0;
      pick_deficit <= '0;
    end else begin
      for (int c = 0; c < NUM_CHANNELS; c++) begin
        next_onehot[c] <= later_found ? later_first[c / 4] && later_low[c / 4] == 2'(c % 4)
                                      : all_first[c / 4] && all_low[c / 4] == 2'(c % 4);
      end
      next_found <= later_found || all_found;

      pick_onehot  <= next_onehot;
      pick_found   <= next_found;
      pick_same    <= |(next_onehot & select);
      pick_channel <= next_channel;
      pick_deficit <= next_deficit;
    end
  end

  // Head word of the current channel, and its FIFO flags seen through the one-hot select
  read_word_t          arrive;
  logic                head_first, current_ready, current_more;
  logic [15:0]         head_seq;
  logic [LEN_BITS-1:0] head_len;
  logic [9:0]          head_words;
  logic [11:0]         head_size;
  logic [12:0]         credit_left;

  always_ff @(posedge clk) begin
    current_ready <= |(ready & select);
    current_more  <= |(more & select);
    if (state == LOOK) begin
      head_first <= arrive.first;
      head_seq   <= arrive.data[31:16];
      head_len   <= arrive.data[LEN_BITS-1:0];
    end
    if (state == SIZE) begin
      head_words <= 10'((12'(head_len) + 12'd15) >> 2);
      head_size  <= 12'(head_len) + 12'(LINK_HEAD_BYTES + LINK_TAIL_BYTES);
    end
  end

  assign credit_left = {1'b0, credit} - {1'b0, head_size};

  // Packet sequencer
  logic [9:0]          remaining, total_words;
  logic [1:0]          word_number;
  logic                final_word, fetch_now, sending, room;
  logic [2:0]          wait_count;
  logic [LEN_BITS-1:0] frame_len;
  logic [15:0]         frame_seq;
  logic [CH_BITS-1:0]  frame_channel;
  word_kind_t          fetch_kind;

  assign fetch_now = sending && room;

  always_comb begin
    if (final_word)               fetch_kind = KIND_LAST;
    else if (word_number == 2'd0) fetch_kind = KIND_SKIP;
    else if (word_number == 2'd1) fetch_kind = KIND_HEAD1;
    else if (word_number == 2'd2) fetch_kind = KIND_HEAD2;
    else                          fetch_kind = KIND_PAYLOAD;
  end

  always_comb begin
    fetch   = '0;
    advance = '0;
    done    = '0;
    case (state)
      PICK:  if (pick_found && !hold) fetch = pick_onehot;
      PEEK:  fetch = select;
      DROP:  advance = select;
      SEND:  if (fetch_now) begin
               fetch   = select;
               advance = select;
               if (final_word) done = select;
             end
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      state        <= PICK;
      current      <= '0;
      select       <= '0;
      credit       <= '0;
      wait_count   <= '0;
      remaining    <= '0;
      total_words  <= '0;
      word_number  <= '0;
      final_word   <= 1'b0;
      sending      <= 1'b0;
      report_valid <= 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) deficit[c] <= '0;
    end else begin
      report_valid <= 1'b0;
      for (int c = 0; c < NUM_CHANNELS; c++) if (select[c]) deficit[c] <= credit;

      case (state)
        PICK: begin
          if (pick_found && !hold) begin
            current    <= pick_channel;
            select     <= pick_onehot;
            credit     <= (pick_same ? credit : pick_deficit) + 12'(QUANTUM);
            wait_count <= '0;
            state      <= WAIT;
          end
        end

        PEEK: begin
          wait_count <= '0;
          state      <= WAIT;
        end

        // The head word takes six cycles through the FIFO registers and the gathering tree
        WAIT: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 3'd4) state <= LOOK;
        end

        LOOK: state <= SIZE;

        SIZE: state <= CHECK;

        // A head word without the first flag can only follow an overflow, so we drop it
        // and give up the channel's turn, as for a FIFO without a whole packet.
        CHECK: begin
          if (!current_ready) begin
            credit <= '0;
            state  <= PICK;
          end else if (!head_first) begin
            credit <= '0;
            state  <= DROP;
          end else if (credit_left[12]) begin
            state <= PICK;
          end else begin
            credit        <= credit_left[11:0];
            frame_len     <= head_len;
            frame_seq     <= head_seq;
            frame_channel <= current;
            total_words   <= head_words;
            remaining     <= head_words;
            word_number   <= '0;
            final_word    <= 1'b0;
            sending       <= 1'b1;
            state         <= SEND;
          end
        end

        DROP: state <= PICK;

        SEND: begin
          if (fetch_now) begin
            remaining  <= remaining - 1'b1;
            final_word <= remaining == 10'd2;
            if (word_number != 2'd3) word_number <= word_number + 1'b1;
            if (final_word) begin
              sending      <= 1'b0;
              report_valid <= 1'b1;
              if (current_more && !hold) begin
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

  assign report_channel = CHANNEL_BITS'(frame_channel);
  assign report_words   = total_words;

  // Fetched words, gathered from the channels in two stages
  word_kind_t                kind_fetched, kind_read, kind_held, kind_stored, kind_gathered;
  word_kind_t                arrive_kind;
  word_kind_t                staged_kind;
  read_word_t                gathered [OCTETS];

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      kind_fetched  <= KIND_NONE;
      kind_read     <= KIND_NONE;
      kind_held     <= KIND_NONE;
      kind_stored   <= KIND_NONE;
      kind_gathered <= KIND_NONE;
      arrive_kind   <= KIND_NONE;
      staged_kind   <= KIND_NONE;
    end else begin
      kind_fetched  <= KIND_NONE;
      if (fetch_now) kind_fetched <= fetch_kind;
      kind_read     <= kind_fetched;
      kind_held     <= kind_read;
      kind_stored   <= kind_held;
      kind_gathered <= kind_stored;
      arrive_kind   <= kind_gathered;
      staged_kind   <= arrive_kind;
    end
  end

  read_word_t octet_any [OCTETS];
  read_word_t all_any_word;

  always_comb begin
    all_any_word = '0;
    for (int o = 0; o < OCTETS; o++) begin
      octet_any[o] = '0;
      for (int k = 0; k < 8; k++) octet_any[o] = octet_any[o] | word[8*o + k];
      all_any_word = all_any_word | gathered[o];
    end
  end

  always_ff @(posedge clk) begin
    for (int o = 0; o < OCTETS; o++) gathered[o] <= octet_any[o];
    arrive <= all_any_word;
  end

  // Header CRC-16 as parities of the 40 header bits that vary, like the payload CRC
  localparam logic [15:0] HEAD_CRC_BASE = header_crc(40'd0);

  logic [39:0] head_fields;
  logic [15:0] head_crc;

  assign head_fields = {frame_seq, 8'(frame_len[LEN_BITS-1:8]), frame_len[7:0], 8'(frame_channel)};

  for (genvar i = 0; i < 16; i++) begin : g_head_crc
    localparam logic [39:0] TAPS = header_taps(4'(i));

    always_ff @(posedge clk) head_crc[i] <= HEAD_CRC_BASE[i] ^ (^(head_fields & TAPS));
  end

  // Words into the ring. The data half of each CRC step is registered a cycle ahead, so the
  // loop through payload_crc only folds in its own 32 bits. The last payload word waits one
  // cycle while the CRC for each possible byte count is registered, and then goes out merged
  // with the CRC, followed by the rest of the CRC padded with IDLE bytes.
  logic [31:0] staged_data, payload_crc, last_data, push_word;
  logic [31:0] data_one, data_two, data_three, data_four;
  logic [31:0] step_one, step_two, step_three, step_four;
  logic [31:0] crc_one, crc_two, crc_three, crc_four;
  logic [1:0]  staged_bytes, last_bytes;
  logic        tail_one, tail_two, push_valid, push_last;

  for (genvar i = 0; i < 32; i++) begin : g_crc
    localparam logic [63:0] TAPS_ONE   = crc32_taps(5'(i), 1);
    localparam logic [63:0] TAPS_TWO   = crc32_taps(5'(i), 2);
    localparam logic [63:0] TAPS_THREE = crc32_taps(5'(i), 3);
    localparam logic [63:0] TAPS_FOUR  = crc32_taps(5'(i), 4);

    always_ff @(posedge clk) begin
      data_one[i]   <= ^(arrive.data & TAPS_ONE[63:32]);
      data_two[i]   <= ^(arrive.data & TAPS_TWO[63:32]);
      data_three[i] <= ^(arrive.data & TAPS_THREE[63:32]);
      data_four[i]  <= ^(arrive.data & TAPS_FOUR[63:32]);
    end

    assign step_one[i]   = data_one[i] ^ (^(payload_crc & TAPS_ONE[31:0]));
    assign step_two[i]   = data_two[i] ^ (^(payload_crc & TAPS_TWO[31:0]));
    assign step_three[i] = data_three[i] ^ (^(payload_crc & TAPS_THREE[31:0]));
    assign step_four[i]  = data_four[i] ^ (^(payload_crc & TAPS_FOUR[31:0]));
  end

  always_ff @(posedge clk) begin
    staged_data  <= arrive.data;
    staged_bytes <= arrive.bytes;
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      tail_one   <= 1'b0;
      tail_two   <= 1'b0;
      push_valid <= 1'b0;
      push_last  <= 1'b0;
    end else begin
      tail_one   <= staged_kind == KIND_LAST;
      tail_two   <= tail_one;
      push_valid <= staged_kind == KIND_HEAD1 || staged_kind == KIND_HEAD2 ||
                    staged_kind == KIND_PAYLOAD || tail_one || tail_two;
      push_last  <= tail_two;
    end
  end

  always_ff @(posedge clk) begin
    case (staged_kind)
      KIND_HEAD1:   payload_crc <= '1;
      KIND_PAYLOAD: payload_crc <= step_four;
      default: ;
    endcase
    if (staged_kind == KIND_LAST) begin
      last_data  <= staged_data;
      last_bytes <= staged_bytes;
      crc_one    <= ~step_one;
      crc_two    <= ~step_two;
      crc_three  <= ~step_three;
      crc_four   <= ~step_four;
    end

    if (tail_one) begin
      case (last_bytes)
        2'd1:    push_word <= {crc_one[23:0], last_data[7:0]};
        2'd2:    push_word <= {crc_two[15:0], last_data[15:0]};
        2'd3:    push_word <= {crc_three[7:0], last_data[23:0]};
        default: push_word <= last_data;
      endcase
    end else if (tail_two) begin
      case (last_bytes)
        2'd1:    push_word <= {{3{LINK_IDLE}}, crc_one[31:24]};
        2'd2:    push_word <= {{2{LINK_IDLE}}, crc_two[31:16]};
        2'd3:    push_word <= {LINK_IDLE, crc_three[31:8]};
        default: push_word <= crc_four;
      endcase
    end else begin
      case (staged_kind)
        KIND_HEAD1: push_word <= {8'(frame_len[LEN_BITS-1:8]), frame_len[7:0], 8'(frame_channel),
                                  LINK_START};
        KIND_HEAD2: push_word <= {head_crc, frame_seq};
        default:    push_word <= staged_data;
      endcase
    end
  end

  // Word ring and throttle. A fetch counts until the gearbox takes a word; a packet pushes
  // exactly as many words as it fetches, the CRC word standing in for the skipped one.
  logic [32:0] ring [RING_WORDS];
  logic [32:0] ring_head;
  logic [4:0]  ring_wr, ring_rd, fetched_words;
  logic        ring_has, take, pop;

  always_ff @(posedge clk) begin
    if (push_valid) ring[ring_wr[3:0]] <= {push_last, push_word};
  end

  // The head word waits in a register, so the gearbox takes it on flags alone and the
  // pointer compare only decides the refill.
  logic [32:0] head_entry;
  logic        head_valid, refill;

  assign ring_head = ring[ring_rd[3:0]];
  assign ring_has  = ring_wr != ring_rd;
  assign pop       = take && head_valid;
  assign refill    = ring_has && (!head_valid || pop);

  always_ff @(posedge clk) begin
    if (refill) head_entry <= ring_head;
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      ring_wr       <= '0;
      ring_rd       <= '0;
      head_valid    <= 1'b0;
      fetched_words <= '0;
      room          <= 1'b1;
    end else begin
      if (push_valid) ring_wr <= ring_wr + 1'b1;
      if (refill)     ring_rd <= ring_rd + 1'b1;
      head_valid    <= refill || (head_valid && !pop);
      fetched_words <= fetched_words + 5'(fetch_now) - 5'(pop);
      room          <= fetched_words < FETCH_LIMIT;
    end
  end

  // Gearbox. The window holds the word being sent and the one after it, and offset counts
  // the bytes of the first already sent. An empty ring between packets reads as IDLE bytes.
  logic [31:0] now_word, next_word;
  logic        next_open;
  logic [1:0]  offset;
  logic [7:0]  word_index;
  logic        align_now;
  logic [23:0] out_bytes;
  logic [47:0] window;
  logic [1:0]  offset_next;

  assign offset_next = align_now ? offset : offset - 1'b1;

  assign window = {next_word[15:0], now_word};

  always_comb begin
    case (offset)
      2'd0:    out_bytes = window[23:0];
      2'd1:    out_bytes = window[31:8];
      2'd2:    out_bytes = window[39:16];
      default: out_bytes = window[47:24];
    endcase
  end

  always_ff @(posedge clk or posedge fence) begin
    if (fence) begin
      now_word   <= IDLE_WORD;
      next_word  <= IDLE_WORD;
      next_open  <= 1'b0;
      offset     <= '0;
      word_index <= '0;
      align_now  <= 1'b1;
      take       <= 1'b0;
      link_word  <= {LINK_IDLE, LINK_IDLE, LINK_IDLE};
    end else begin
      word_index <= word_index + 1'b1;
      align_now  <= word_index == 8'hFF;
      take       <= word_index != 8'hFF && offset_next != 2'd0;
      link_word  <= align_now ? LINK_ALIGN : out_bytes;
      offset     <= offset_next;
      if (take) begin
        now_word  <= next_word;
        next_word <= head_valid ? head_entry[31:0] : IDLE_WORD;
        next_open <= head_valid && !head_entry[32];
      end
    end
  end

  // The FIFOs may be fenced once we are idle, so idle waits until the last fetch has left
  // the FIFO's own registers.
  logic       fetching;
  logic [3:0] fetch_trail;

  assign fetching = (state == PICK && pick_found && !hold) || state == PEEK || state == DROP ||
                    (state == SEND && fetch_now);

  always_ff @(posedge clk or posedge fence) begin
    if (fence) fetch_trail <= '0;
    else       fetch_trail <= {fetch_trail[2:0], fetching};
  end

  assign idle = state == PICK && fetch_trail == '0;

`ifndef SYNTHESIS
  always_ff @(posedge clk) begin
    if (!fence && take && !head_valid && next_open) $error("tm_link_mux: word ring ran dry in a packet");
    if (!fence && push_valid && ring_wr - ring_rd == 5'(RING_WORDS)) $error("tm_link_mux: word ring overflow");
    if (!fence && arrive_kind == KIND_LAST && !arrive.last) $error("tm_link_mux: last word without its flag");
  end
`endif
endmodule
