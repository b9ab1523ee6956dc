// Ingress port of the buffer manager. It asks the engine for a descriptor at START, streams
// the frame words into its own write lane of the chip that owns the slot, cuts a write command
// every 64 words, and at END queues the last chunk and the two header words before asking the
// engine to link or drop the frame. A dropped slot is handed back through its write lane, so
// it returns to the pool only after its last write has gone out.
module tm_buffer_port
  import tm_pkg::*;
  import tm_buffer_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic [31:0]      now_us,

  input  logic             beat_valid,
  output logic             beat_ready,
  input  ingress_beat_t    beat,

  output logic             start_req,
  output logic             start_flow_valid,
  output logic [11:0]      start_flow,
  input  logic             start_done,
  input  logic             start_admitted,
  input  logic [13:0]      start_desc,
  input  logic [2:0]       start_reason,

  output logic             open_valid,
  output logic [11:0]      open_flow,

  output logic             end_req,
  output logic             end_good,
  output logic [2:0]       end_reason,
  output logic [11:0]      end_flow,
  output logic [13:0]      end_desc,
  output logic [10:0]      end_len,
  input  logic             end_done,

  output logic [1:0]       word_valid,
  input  logic [1:0]       word_ready,
  output logic [31:0]      word,
  output logic [1:0]       cmd_valid,
  input  logic [1:0]       cmd_ready,
  output write_cmd_t       cmd
);
  typedef enum logic [2:0] {
    P_IDLE,
    P_START,
    P_FRAME,
    P_END_CHUNK,
    P_END_TIME,
    P_END_HEADER,
    P_END_ENGINE
  } port_state_t;

  port_state_t state;
  logic        flow_valid;
  logic [11:0] flow;
  logic        admitted;
  logic [2:0]  reason;
  logic [13:0] desc;
  logic [31:0] arrival;
  logic [8:0]  col;
  logic [8:0]  chunk_start;
  logic        slot_full;
  logic        too_long;
  logic        good;
  logic [10:0] len;

  // Lane room flags come from the controllers across the die and are registered here again
  logic [1:0] word_room, cmd_room;

  always_ff @(posedge clk) begin
    if (rst) begin
      word_room <= '0;
      cmd_room  <= '0;
    end else begin
      word_room <= word_ready;
      cmd_room  <= cmd_ready;
    end
  end

  // Frame word handling
  logic [6:0]  pending;
  logic        chunk_done;
  logic        chip;
  logic [31:0] masked;
  logic        is_data, is_end, is_start;
  logic        store_word;
  logic        lane_word_ready, lane_cmd_ready;

  assign chip            = desc[0];
  assign chunk_done      = pending == 7'(CHUNK_WORDS - 1);
  assign is_start        = beat.kind == BEAT_START;
  assign is_data         = beat.kind == BEAT_DATA;
  assign is_end          = beat.kind == BEAT_END;
  assign store_word      = state == P_FRAME && beat_valid && is_data && admitted && !slot_full;
  assign lane_word_ready = word_room[chip];
  assign lane_cmd_ready  = cmd_room[chip];

  always_comb begin
    case (beat.bytes)
      2'd1:    masked = {24'h0, beat.data[7:0]};
      2'd2:    masked = {16'h0, beat.data[15:0]};
      2'd3:    masked = {8'h0, beat.data[23:0]};
      default: masked = beat.data;
    endcase
  end

  // End of frame checks
  logic [10:0] beat_len;
  logic        beat_fcs_ok, beat_runt, beat_oversize, beat_overflow;
  logic [2:0]  end_check;
  logic        end_check_bad;

  assign beat_len      = beat.data[10:0];
  assign beat_fcs_ok   = beat.data[31];
  assign beat_runt     = beat.data[30] || beat_len < 11'(MIN_PACKET);
  assign beat_oversize = beat.data[29] || beat_len > 11'(MAX_PACKET) || too_long;
  assign beat_overflow = beat.data[28];

  always_comb begin
    end_check_bad = 1'b1;
    if (beat_overflow)     end_check = DROP_RX_OVERFLOW;
    else if (beat_oversize) end_check = DROP_OVERSIZE;
    else if (beat_runt)     end_check = DROP_RUNT;
    else if (!beat_fcs_ok)  end_check = DROP_BAD_FCS;
    else begin
      end_check     = DROP_NO_FLOW;
      end_check_bad = 1'b0;
    end
  end

  // Beat acceptance. Ready goes back to the ingress stage across the die, so everything but
  // the beat kind is settled from flops first.
  logic data_room;

  assign data_room = !admitted || slot_full || (lane_word_ready && (!chunk_done || lane_cmd_ready));

  always_comb begin
    case (state)
      P_IDLE:       beat_ready = enable && !is_start;
      P_START:      beat_ready = start_done;
      P_FRAME:      beat_ready = is_data && data_room;
      P_END_ENGINE: beat_ready = end_done && is_end;
      default:      beat_ready = 1'b0;
    endcase
  end

  function automatic write_cmd_t make_cmd(input logic [8:0] first_col, input logic [6:0] count,
                                          input logic release_slot);
    write_cmd_t entry;
    entry.desc         = desc;
    entry.col          = first_col;
    entry.count        = count;
    entry.release_slot = release_slot;
    return entry;
  endfunction

  // Lane writes
  always_comb begin
    word_valid = '0;
    cmd_valid  = '0;
    word       = masked;
    cmd        = make_cmd(chunk_start, pending + 1'b1, 1'b0);

    case (state)
      P_FRAME: begin
        if (store_word && lane_word_ready && (!chunk_done || lane_cmd_ready)) begin
          word_valid[chip] = 1'b1;
          cmd_valid[chip]  = chunk_done;
        end
      end
      P_END_CHUNK: begin
        cmd = make_cmd(chunk_start, pending, !good);
        cmd_valid[chip] = lane_cmd_ready && (pending != '0 || !good);
      end
      P_END_TIME: begin
        word             = arrival;
        word_valid[chip] = lane_word_ready;
      end
      P_END_HEADER: begin
        word             = {4'b0, flow, 5'b0, len};
        cmd              = make_cmd(9'd0, 7'(HEAD_WORDS), 1'b0);
        word_valid[chip] = lane_word_ready && lane_cmd_ready;
        cmd_valid[chip]  = lane_word_ready && lane_cmd_ready;
      end
      default: ;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= P_IDLE;
      flow_valid  <= 1'b0;
      flow        <= '0;
      admitted    <= 1'b0;
      reason      <= '0;
      desc        <= '0;
      arrival     <= '0;
      col         <= '0;
      chunk_start <= '0;
      pending     <= '0;
      slot_full   <= 1'b0;
      too_long    <= 1'b0;
      good        <= 1'b0;
      len         <= '0;
      start_req   <= 1'b0;
      end_req     <= 1'b0;
    end else begin
      case (state)
        P_IDLE: begin
          if (enable && beat_valid && is_start) begin
            flow_valid <= beat.data[31];
            flow       <= beat.data[11:0];
            state      <= P_START;
            start_req  <= 1'b1;
          end
        end

        P_START: begin
          if (start_done) begin
            start_req   <= 1'b0;
            admitted    <= start_admitted;
            reason      <= start_reason;
            desc        <= start_desc;
            arrival     <= now_us;
            col         <= 9'(HEAD_WORDS);
            chunk_start <= 9'(HEAD_WORDS);
            pending     <= '0;
            slot_full   <= 1'b0;
            too_long    <= 1'b0;
            state       <= P_FRAME;
          end
        end

        P_FRAME: begin
          if (beat_valid && is_data && admitted && slot_full) too_long <= 1'b1;

          if (beat_ready && store_word) begin
            col <= col + 1'b1;
            if (col == 9'(SLOT_WORDS - 1)) slot_full <= 1'b1;
            if (chunk_done) begin
              chunk_start <= col + 1'b1;
              pending     <= '0;
            end else begin
              pending     <= pending + 1'b1;
            end
          end

          if (beat_valid && is_end) begin
            len   <= beat_len;
            good  <= !end_check_bad;
            if (admitted) begin
              reason  <= end_check;
              state   <= P_END_CHUNK;
            end else begin
              state   <= P_END_ENGINE;
              end_req <= 1'b1;
            end
          end

          // A START inside a frame closes the frame as damaged and is kept for the next one
          if (beat_valid && is_start) begin
            len    <= '0;
            good   <= 1'b0;
            if (admitted) begin
              reason  <= DROP_RX_OVERFLOW;
              state   <= P_END_CHUNK;
            end else begin
              state   <= P_END_ENGINE;
              end_req <= 1'b1;
            end
          end
        end

        P_END_CHUNK: begin
          if (pending == '0 && good)         state <= P_END_TIME;
          else if (lane_cmd_ready && good)   state <= P_END_TIME;
          else if (lane_cmd_ready) begin
            state   <= P_END_ENGINE;
            end_req <= 1'b1;
          end
        end

        P_END_TIME: begin
          if (lane_word_ready) state <= P_END_HEADER;
        end

        P_END_HEADER: begin
          if (lane_word_ready && lane_cmd_ready) begin
            state   <= P_END_ENGINE;
            end_req <= 1'b1;
          end
        end

        P_END_ENGINE: begin
          if (end_done) begin
            state   <= P_IDLE;
            end_req <= 1'b0;
          end
        end

        default: state <= P_IDLE;
      endcase
    end
  end

  assign start_flow_valid = flow_valid;
  assign start_flow       = flow;

  // Admitted frame not linked yet, counted against its flow limit by the other port
  assign open_valid = admitted && state != P_IDLE && state != P_START;
  assign open_flow  = flow;

  assign end_good     = admitted && good;
  assign end_reason   = reason;
  assign end_flow     = (admitted || flow_valid) ? flow : NO_FLOW;
  assign end_desc     = desc;
  assign end_len      = len;
endmodule
