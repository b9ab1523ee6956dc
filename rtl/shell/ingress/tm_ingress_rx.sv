// RGMII receive MAC in the port's own rx clock domain. It finds the SFD, checks the FCS
// as the bytes pass, holds back the last four bytes so the FCS never reaches the FIFO, and
// packs the rest into little-endian words. Each frame closes with one END entry carrying
// its length and status, and frames that find no room at all are tallied in LOST entries.
// The input delay of the pins steps toward the setting from sys_clk one tap at a time, and
// only in a gap of the captured rx_ctl. The delay control runs on the board reset alone, so a
// reset of the domain leaves the taps where they are.
module tm_ingress_rx (
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic        delay_rst,
  input  logic [3:0]  rgmii_rxd,
  input  logic        rgmii_rx_ctl,

  input  logic        delay_request,
  input  logic [6:0]  delay_value,
  input  logic        delay_reload,
  output logic        delay_acknowledge,
  output logic [6:0]  delay_taps_gray,
  output logic        clock_beat,

  input  logic        fifo_reset,
  output logic        fifo_wr_en,
  output logic [35:0] fifo_wr_data,
  input  logic [9:0]  fifo_level
);
  localparam int          FIFO_DEPTH  = 512;
  localparam int          MAX_WORDS   = 380;
  localparam logic [31:0] CRC_RESIDUE = 32'hDEBB20E3;

  localparam logic [1:0] ENTRY_DATA = 2'd0;
  localparam logic [1:0] ENTRY_END  = 2'd1;
  localparam logic [1:0] ENTRY_LOST = 2'd2;

  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] value);
    logic [31:0] next;
    next = crc ^ {24'd0, value};
    for (int i = 0; i < 8; i++) next = (next >> 1) ^ (next[0] ? 32'hEDB88320 : 32'd0);
    return next;
  endfunction

  // DDR capture, rising edge carries the low nibble and RX_DV
  // rx_clk reaches the IDDRX1F through a global buffer and its tree, which nextpnr does not
  // time. Each pin is delayed in its IOLOGIC so that the capture holds over the tree delay
  // range of the receive budget. RX_DELAY_TAPS is the delay after a reset, and a change of
  // it needs that budget and the reset value of the delay register.
  localparam int RX_DELAY_TAPS = 46;

  logic [4:0] pin_bits, delayed_bits, rise_bits, fall_bits;
  logic       delay_loadn, delay_move, delay_direction;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [4:0] delay_limit;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pin_bits = {rgmii_rx_ctl, rgmii_rxd};

  genvar i;
  for (i = 0; i < 5; i++) begin : g_iddr
    DELAYF #(
      .DEL_MODE  ("USER_DEFINED"),
      .DEL_VALUE (RX_DELAY_TAPS)
    ) u_delay (
      .A         (pin_bits[i]),
      .LOADN     (delay_loadn),
      .MOVE      (delay_move),
      .DIRECTION (delay_direction),
      .Z         (delayed_bits[i]),
      .CFLAG     (delay_limit[i])
    );

    IDDRX1F u_iddr (
      .D    (delayed_bits[i]),
      .SCLK (rx_clk),
      .RST  (1'b0),
      .Q0   (rise_bits[i]),
      .Q1   (fall_bits[i])
    );
  end

  // Delay setting from sys_clk
  // The value is held steady in sys_clk until the acknowledge toggle comes back. During a
  // board reset the acknowledge follows the request without loading, so a value that sys_clk
  // may be changing is never taken. A transfer is acknowledged in its second cycle, once the
  // reload flag has been loaded. One that carries a reload is acknowledged only after the walk
  // back to the reset taps has ended, so that sys_clk keeps moving set until then and a new
  // setting waits for the walk.
  logic       request_sync, transfer_seen, reload_target, reloading, reload_taken;
  logic [6:0] delay_target;

  tm_sync_bit u_request_sync (.clk(rx_clk), .rst(delay_rst), .in(delay_request), .out(request_sync));

  always_ff @(posedge rx_clk) begin
    transfer_seen <= !delay_rst && request_sync != delay_acknowledge;
    if (delay_rst) begin
      delay_acknowledge <= request_sync;
      delay_target      <= 7'(RX_DELAY_TAPS);
      reload_target     <= 1'b0;
    end else if (request_sync != delay_acknowledge) begin
      delay_target  <= delay_value;
      reload_target <= delay_reload;
      if (transfer_seen && (!reload_target || (reload_taken && !reloading)))
        delay_acknowledge <= request_sync;
    end
  end

  // Clock beat for the loss watch in sys_clk
  logic [2:0] beat_count;

  always_ff @(posedge rx_clk) begin
    if (delay_rst) beat_count <= '0;
    else           beat_count <= beat_count + 1'b1;
  end

  assign clock_beat = beat_count[2];

  // Delay steps
  // DIRECTION is set a cycle before MOVE rises and kept for two cycles after it falls, so
  // the cells step the same way whichever MOVE edge they act on. The count is kept in gray
  // code, because sys_clk reads it through plain two-flop synchronizers.
  // A reload, which sys_clk sends when the receive clock returns after a loss, starts in a
  // gap like a step. LOADN then stays low while the count walks to the reset taps one per
  // cycle, so the count that sys_clk reads never changes by more than one bit.
  typedef enum logic [1:0] {DELAY_IDLE, DELAY_AIM, DELAY_PULSE, DELAY_SETTLE} delay_state_t;

  function automatic logic [6:0] gray_to_binary(input logic [6:0] gray);
    logic [6:0] binary;
    binary[6] = gray[6];
    for (int k = 5; k >= 0; k--) binary[k] = binary[k+1] ^ gray[k];
    return binary;
  endfunction

  delay_state_t delay_state;
  logic [6:0]   delay_taps, delay_next, reload_next;
  logic [1:0]   quiet_cycles;
  logic         line_quiet, reload_wanted;

  assign line_quiet  = !rise_bits[4] && !fall_bits[4];
  assign delay_taps  = gray_to_binary(delay_taps_gray);
  assign delay_next  = delay_direction ? delay_taps - 1'b1 : delay_taps + 1'b1;
  assign reload_next = delay_taps > 7'(RX_DELAY_TAPS) ? delay_taps - 1'b1 : delay_taps + 1'b1;

  always_ff @(posedge rx_clk) begin
    if (delay_rst || !line_quiet)  quiet_cycles <= '0;
    else if (quiet_cycles != 2'd3) quiet_cycles <= quiet_cycles + 1'b1;

    if (delay_rst) begin
      delay_state     <= DELAY_IDLE;
      delay_loadn     <= 1'b0;
      delay_move      <= 1'b0;
      delay_direction <= 1'b0;
      delay_taps_gray <= 7'(RX_DELAY_TAPS) ^ (7'(RX_DELAY_TAPS) >> 1);
      reload_wanted   <= 1'b0;
      reloading       <= 1'b0;
      reload_taken    <= 1'b0;
    end else if (reloading) begin
      delay_loadn <= 1'b0;
      if (delay_taps == 7'(RX_DELAY_TAPS)) reloading <= 1'b0;
      else                                 delay_taps_gray <= reload_next ^ (reload_next >> 1);
    end else begin
      delay_loadn <= 1'b1;
      if (request_sync == delay_acknowledge) reload_taken <= 1'b0;
      else if (transfer_seen && reload_target && !reload_taken) reload_wanted <= 1'b1;

      case (delay_state)
        DELAY_IDLE: begin
          if (reload_wanted && quiet_cycles >= 2'd2) begin
            delay_loadn   <= 1'b0;
            reload_wanted <= 1'b0;
            reload_taken  <= 1'b1;
            reloading     <= 1'b1;
          end else if (delay_loadn && delay_taps != delay_target && quiet_cycles >= 2'd2) begin
            delay_direction <= delay_target < delay_taps;
            delay_state     <= DELAY_AIM;
          end
        end
        DELAY_AIM: begin
          if (line_quiet) begin
            delay_move  <= 1'b1;
            delay_state <= DELAY_PULSE;
          end else begin
            delay_state <= DELAY_IDLE;
          end
        end
        DELAY_PULSE: begin
          delay_move      <= 1'b0;
          delay_taps_gray <= delay_next ^ (delay_next >> 1);
          delay_state     <= DELAY_SETTLE;
        end
        default: delay_state <= DELAY_IDLE;
      endcase
    end
  end

  logic       pin_dv, pin_er;
  logic [7:0] pin_byte;

  always_ff @(posedge rx_clk) begin
    pin_dv   <= rise_bits[4];
    pin_er   <= rise_bits[4] ^ fall_bits[4];
    pin_byte <= {fall_bits[3:0], rise_bits[3:0]};
  end

  // Preamble and SFD
  typedef enum logic [1:0] {LINE_WAIT_IDLE, LINE_IDLE, LINE_PREAMBLE, LINE_FRAME} line_state_t;

  line_state_t line_state;
  logic        mac_rst;
  logic        byte_valid, byte_error, frame_done;
  logic [7:0]  byte_data;

  assign mac_rst = rx_rst | fifo_reset;

  always_ff @(posedge rx_clk) begin
    byte_valid <= 1'b0;
    frame_done <= 1'b0;
    byte_data  <= pin_byte;
    byte_error <= pin_er;

    // A reset can end inside a frame, so we wait for RX_DV to drop before looking for a preamble.
    if (mac_rst) begin
      line_state <= LINE_WAIT_IDLE;
    end else begin
      case (line_state)
        LINE_WAIT_IDLE: if (!pin_dv) line_state <= LINE_IDLE;
        LINE_IDLE: begin
          if (pin_dv) begin
            if (pin_byte == 8'h55)      line_state <= LINE_PREAMBLE;
            else if (pin_byte == 8'hD5) line_state <= LINE_FRAME;
            else                        line_state <= LINE_WAIT_IDLE;
          end
        end
        LINE_PREAMBLE: begin
          if (!pin_dv)                line_state <= LINE_IDLE;
          else if (pin_byte == 8'hD5) line_state <= LINE_FRAME;
          else if (pin_byte != 8'h55) line_state <= LINE_WAIT_IDLE;
        end
        default: begin
          if (pin_dv) begin
            byte_valid <= 1'b1;
          end else begin
            frame_done <= 1'b1;
            line_state <= LINE_IDLE;
          end
        end
      endcase
    end
  end

  // Frame bytes, FCS check and word packing
  logic [31:0] crc;
  logic [11:0] frame_bytes;
  logic [31:0] tail;
  logic [23:0] packed_bytes;
  logic [8:0]  words;
  logic        words_full;
  logic        frame_error, frame_overflow;
  logic        word_ready;
  logic [31:0] word_data;
  logic        end_pending, partial_pending;
  logic [31:0] end_status;
  logic [1:0]  partial_bytes;
  logic [31:0] partial_data;

  logic        data_room, end_room;
  logic        write_word, write_partial, write_end;
  logic [10:0] payload_length;
  logic [1:0]  lane;

  // The level misses the writes of the last two cycles, and the room flags are registered,
  // so they miss one more. Each threshold is lowered by the writes it cannot see, which
  // keeps one entry free for the END of a frame whose data was taken.
  logic       fifo_wr_en_last;
  logic [1:0] in_flight;
  logic       data_room_now, data_room_next, end_room_now, end_room_next;

  assign in_flight = {1'b0, fifo_wr_en} + {1'b0, fifo_wr_en_last};

  always_ff @(posedge rx_clk) begin
    case (in_flight)
      2'd0: begin
        data_room_now  <= fifo_level <= 10'(FIFO_DEPTH - 2);
        data_room_next <= fifo_level <= 10'(FIFO_DEPTH - 3);
        end_room_now   <= fifo_level <= 10'(FIFO_DEPTH - 1);
        end_room_next  <= fifo_level <= 10'(FIFO_DEPTH - 2);
      end
      2'd1: begin
        data_room_now  <= fifo_level <= 10'(FIFO_DEPTH - 3);
        data_room_next <= fifo_level <= 10'(FIFO_DEPTH - 4);
        end_room_now   <= fifo_level <= 10'(FIFO_DEPTH - 2);
        end_room_next  <= fifo_level <= 10'(FIFO_DEPTH - 3);
      end
      default: begin
        data_room_now  <= fifo_level <= 10'(FIFO_DEPTH - 4);
        data_room_next <= fifo_level <= 10'(FIFO_DEPTH - 5);
        end_room_now   <= fifo_level <= 10'(FIFO_DEPTH - 3);
        end_room_next  <= fifo_level <= 10'(FIFO_DEPTH - 4);
      end
    endcase
  end

  assign data_room = fifo_wr_en ? data_room_next : data_room_now;
  assign end_room  = fifo_wr_en ? end_room_next : end_room_now;

  assign payload_length = (frame_bytes < 12'd4) ? 11'd0 :
                          (frame_bytes > 12'd2051) ? 11'd2047 : 11'(frame_bytes - 12'd4);
  assign lane           = frame_bytes[1:0];

  always_ff @(posedge rx_clk) begin
    word_ready <= 1'b0;

    if (mac_rst) begin
      crc             <= '1;
      frame_bytes     <= '0;
      words           <= '0;
      words_full      <= 1'b0;
      frame_error     <= 1'b0;
      frame_overflow  <= 1'b0;
      end_pending     <= 1'b0;
      partial_pending <= 1'b0;
    end else begin
      if (byte_valid) begin
        crc         <= crc_byte(crc, byte_data);
        tail        <= {byte_data, tail[31:8]};
        frame_error <= frame_error | byte_error;
        if (frame_bytes != 12'hFFF) frame_bytes <= frame_bytes + 1'b1;

        // The byte leaving the four-byte tail is payload byte frame_bytes - 4.
        if (frame_bytes >= 12'd4 && frame_bytes < 12'hFFF) begin
          case (lane)
            2'd0: packed_bytes[7:0]   <= tail[7:0];
            2'd1: packed_bytes[15:8]  <= tail[7:0];
            2'd2: packed_bytes[23:16] <= tail[7:0];
            default: begin
              word_data  <= {tail[7:0], packed_bytes};
              word_ready <= 1'b1;
            end
          endcase
        end
      end

      if (write_word) begin
        words      <= words + 1'b1;
        words_full <= words == 9'(MAX_WORDS - 1);
      end
      if (word_ready && !data_room && !words_full) frame_overflow <= 1'b1;

      // Frame end, close with a short word if any and then the END entry
      if (frame_done) begin
        partial_pending <= payload_length[1:0] != 2'd0 && !words_full;
        partial_bytes   <= payload_length[1:0];
        case (payload_length[1:0])
          2'd1:    partial_data <= {24'd0, packed_bytes[7:0]};
          2'd2:    partial_data <= {16'd0, packed_bytes[15:0]};
          default: partial_data <= {8'd0, packed_bytes[23:0]};
        endcase
        end_pending <= 1'b1;
        end_status  <= {crc == CRC_RESIDUE && !frame_error, frame_bytes < 12'd64,
                        frame_bytes > 12'd1522, frame_overflow, frame_error, 1'b0,
                        15'd0, payload_length};
        crc         <= '1;
        frame_bytes <= '0;
        words       <= '0;
        words_full  <= 1'b0;
        frame_error <= 1'b0;
      end

      if (partial_pending) begin
        partial_pending <= 1'b0;
        if (!write_partial) end_status[28] <= 1'b1;
      end

      if (end_pending && !partial_pending) begin
        end_pending    <= 1'b0;
        frame_overflow <= 1'b0;
      end
    end
  end

  // FIFO writes, one per cycle
  // This part is reset only with the FIFO, because it must close a frame that an rx reset
  // cut short with an aborted END entry.
  logic       frame_open;
  logic [7:0] lost;
  logic       abort_end, write_lost, start_of_frame;

  assign write_word     = word_ready && data_room && !frame_overflow && !words_full && !mac_rst;
  assign write_partial  = partial_pending && data_room && !frame_overflow && !mac_rst;
  assign write_end      = end_pending && !partial_pending && end_room && !mac_rst;
  assign abort_end      = rx_rst && frame_open && end_room && !fifo_reset;
  assign write_lost     = lost != 8'd0 && data_room && !frame_open && !rx_rst && !fifo_reset &&
                          !word_ready && !partial_pending && !end_pending;
  assign start_of_frame = byte_valid && frame_bytes == 12'd0 && !mac_rst;

  always_ff @(posedge rx_clk) begin
    fifo_wr_en      <= 1'b0;
    fifo_wr_en_last <= fifo_wr_en;

    if (fifo_reset) begin
      frame_open <= 1'b0;
      lost       <= '0;
    end else begin
      if (start_of_frame) frame_open <= 1'b1;

      if (write_word) begin
        fifo_wr_en   <= 1'b1;
        fifo_wr_data <= {ENTRY_DATA, 2'd0, word_data};
      end else if (write_partial) begin
        fifo_wr_en   <= 1'b1;
        fifo_wr_data <= {ENTRY_DATA, partial_bytes, partial_data};
      end else if (write_end) begin
        fifo_wr_en   <= 1'b1;
        fifo_wr_data <= {ENTRY_END, 2'd0, end_status[31:29], end_status[28] | frame_overflow,
                         end_status[27:0]};
        frame_open   <= 1'b0;
      end else if (abort_end) begin
        fifo_wr_en   <= 1'b1;
        fifo_wr_data <= {ENTRY_END, 2'd0, 32'h0400_0000};
        frame_open   <= 1'b0;
      end else if (write_lost) begin
        fifo_wr_en   <= 1'b1;
        fifo_wr_data <= {ENTRY_LOST, 2'd0, 24'd0, lost};
        lost         <= '0;
      end

      // Frames that cannot close get no entry of their own and are tallied instead.
      if (end_pending && !partial_pending && !end_room && !mac_rst) begin
        frame_open <= 1'b0;
        if (lost != 8'hFF) lost <= lost + 1'b1;
      end
      if (rx_rst && frame_open && !end_room) begin
        frame_open <= 1'b0;
        if (lost != 8'hFF) lost <= lost + 1'b1;
      end
    end
  end
endmodule
