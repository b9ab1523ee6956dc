// Software deserializer of the egress link words, as the modulator sees them
module tb_link_decoder
  import tm_pkg::*;
  import tb_link_pkg::*;
(
  input  logic        clk,
  input  logic        word_valid,
  input  logic [23:0] link_word,
  output logic        packet_valid,
  output int          packet_channel,
  output int          packet_len,
  output int          packet_seq,
  output int          errors,
  output int          packets,
  output int          aligns
);
  typedef enum int { HUNT, GAP, HEAD, BODY, TAIL } parse_t;

  parse_t      parse;
  int          word_index;
  int          count;
  logic [7:0]  head [8];
  logic [31:0] crc;
  logic [31:0] tail;
  int          channel, len, seq;
  logic        done;

  initial begin
    parse   = HUNT;
    errors  = 0;
    packets = 0;
    aligns  = 0;
    packet_valid = 1'b0;
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 10) $display("%t decoder: %s", $realtime, what);
  endtask

  task automatic take_byte(input logic [7:0] b);
    case (parse)
      GAP: begin
        if (b == LINK_START) begin
          head[0] = b;
          count   = 1;
          parse   = HEAD;
        end else if (b != LINK_IDLE) begin
          fail($sformatf("byte %02h between packets", b));
        end
      end
      HEAD: begin
        head[count] = b;
        count++;
        if (count == 8) begin
          logic [15:0] c;
          c = 16'hFFFF;
          for (int i = 0; i < 6; i++) c = crc16_byte(c, head[i]);
          channel = int'(head[1]);
          len     = int'(head[2]) | (int'(head[3]) << 8);
          seq     = int'(head[4]) | (int'(head[5]) << 8);
          if (c != {head[7], head[6]}) begin
            fail($sformatf("header CRC-16 %04h, expected %04h", {head[7], head[6]}, c));
            parse = GAP;
          end else if (len < MIN_PACKET || len > MAX_PACKET || channel >= NUM_CHANNELS) begin
            fail($sformatf("header channel %0d length %0d", channel, len));
            parse = GAP;
          end else begin
            crc   = '1;
            count = 0;
            parse = BODY;
          end
        end
      end
      BODY: begin
        crc = crc32_byte(crc, b);
        if (b != payload_byte(channel, seq, count))
          fail($sformatf("channel %0d seq %0d byte %0d is %02h", channel, seq, count, b));
        count++;
        if (count == len) begin
          count = 0;
          parse = TAIL;
        end
      end
      TAIL: begin
        tail[8*count +: 8] = b;
        count++;
        if (count == 4) begin
          if (tail != ~crc) fail($sformatf("channel %0d seq %0d CRC-32 %08h, expected %08h",
                                           channel, seq, tail, ~crc));
          else done = 1'b1;
          parse = GAP;
        end
      end
      default: ;
    endcase
  endtask

  always @(posedge clk) begin
    packet_valid <= 1'b0;
    done = 1'b0;
    if (!word_valid) begin
    end else if (parse == HUNT) begin
      if (link_word == LINK_ALIGN) begin
        parse      = GAP;
        word_index = 1;
        aligns++;
      end
    end else begin
      if (word_index == 0) begin
        if (link_word != LINK_ALIGN) fail($sformatf("word %06h where ALIGN was due", link_word));
        else aligns++;
      end else begin
        for (int j = 0; j < 3; j++) take_byte(link_word[8*j +: 8]);
      end
      word_index = (word_index + 1) % LINK_ALIGN_GAP;
    end
    if (done) begin
      packets++;
      packet_valid   <= 1'b1;
      packet_channel <= channel;
      packet_len     <= len;
      packet_seq     <= seq;
    end
  end
endmodule
