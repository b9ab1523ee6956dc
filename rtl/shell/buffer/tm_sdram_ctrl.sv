// Controller for one 256 Mbit x32 SDR SDRAM at 125 MHz, CAS latency 3, burst length 1.
// Two write lanes (one per ingress port) and one read queue. Writes always go first, and a
// read is started or continued only while no write command waits. The check sees a command three
// cycles after it is handed over, which is far sooner than a read of the same slot can arrive, so
// every write of a slot has been issued when its read goes out. Reads run in chunks of at most 64
// beats. Each access opens one row, streams one column per cycle, and closes the row unless
// the next command continues on the same row in the same direction. Read data waits in a FIFO
// by the pins and leaves on a push link toward the merger.
module tm_sdram_ctrl
  import tm_buffer_pkg::*;
#(
  parameter int INIT_CYCLES    = 12500,
  parameter int REFRESH_CYCLES = 1850,
  parameter int READ_DELAY     = 6,
  parameter int READ_FIFO      = 512
) (
  input  logic              clk,
  input  logic              rst,
  output logic              ready,

  input  logic [1:0]        wr_word_valid,
  output logic [1:0]        wr_word_ready,
  input  logic [1:0][31:0]  wr_word,
  input  logic [1:0]        wr_cmd_valid,
  output logic [1:0]        wr_cmd_ready,
  input  write_cmd_t [1:0]  wr_cmd,

  input  logic              rd_cmd_valid,
  output logic              rd_cmd_ready,
  input  read_cmd_t         rd_cmd,
  output logic              rd_push,
  output logic [31:0]       rd_push_data,
  input  logic              rd_room,
  output logic              reads_busy,

  output logic              release_push,
  output logic [13:0]       release_desc,
  input  logic              release_return,

  output logic              sdram_clk,
  output logic              sdram_cke,
  output logic              sdram_cs_n,
  output logic              sdram_ras_n,
  output logic              sdram_cas_n,
  output logic              sdram_we_n,
  output logic [1:0]        sdram_ba,
  output logic [11:0]       sdram_addr,
  output logic [3:0]        sdram_dqm,
  inout  wire  [31:0]       sdram_dq
);
  // Words left after a chunk, without a subtractor, since a chunk is 64 words or the rest
  function automatic logic [8:0] left_after(input logic [8:0] words);
    return (words[8:6] != '0) ? {words[8:6] - 3'd1, words[5:0]} : 9'd0;
  endfunction

  // Assumed device timing in 8 ns cycles
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RC  = 9;
  localparam int T_WR  = 2;
  localparam int T_RFC = 9;
  localparam int INIT_REFRESHES = 8;
  localparam int INIT_BITS = $clog2(INIT_CYCLES + 1);

  // Burst length 1, sequential, CAS latency 3, programmed write burst
  localparam logic [11:0] MODE_WORD = 12'h030;

  localparam logic [3:0] CMD_NOP       = 4'b0111;
  localparam logic [3:0] CMD_ACTIVE    = 4'b0011;
  localparam logic [3:0] CMD_READ      = 4'b0101;
  localparam logic [3:0] CMD_WRITE     = 4'b0100;
  localparam logic [3:0] CMD_PRECHARGE = 4'b0010;
  localparam logic [3:0] CMD_REFRESH   = 4'b0001;
  localparam logic [3:0] CMD_MODE      = 4'b0000;

  typedef enum logic [2:0] {
    S_INIT_WAIT,
    S_INIT_PRECHARGE,
    S_INIT_REFRESH,
    S_INIT_MODE,
    S_IDLE,
    S_BURST,
    S_CLOSE
  } state_t;

  // Write lanes. Words and commands from the ports pass one register before their queues, and
  // each ready is a registered room flag that the port registers and decides on a cycle later
  // still. A port offers a word only on its own copy of the flag, so every offer is taken. The
  // flag promises room for six entries, one for each cycle from the level it shows to the
  // landing of a word sent on it.
  logic [1:0][31:0]  lane_data;
  logic [1:0]        lane_data_pop;
  logic [1:0]        lane_cmd_empty;
  logic [1:0]        lane_cmd_pop;
  write_cmd_t [1:0]  lane_cmd;

  // The input registers of both controllers take the same port words and commands. Their
  // process is kept, so that synthesis does not merge them into one register across the die.
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic        word_push, cmd_push, cmd_tight;
    logic [31:0] word_in;
    write_cmd_t  cmd_in;
    logic [9:0] space;

    always_ff @(posedge clk) begin
      if (rst) begin
        word_push           <= 1'b0;
        cmd_push            <= 1'b0;
        wr_word_ready[lane] <= 1'b0;
        wr_cmd_ready[lane]  <= 1'b0;
      end else begin
        word_push           <= wr_word_valid[lane];
        cmd_push            <= wr_cmd_valid[lane];
        wr_word_ready[lane] <= space >= 10'd6;
        wr_cmd_ready[lane]  <= !cmd_tight;
      end
    end

    (* keep *) always_ff @(posedge clk) begin
      word_in <= wr_word[lane];
      cmd_in  <= wr_cmd[lane];
    end

    tm_bram_fifo #(.WIDTH(32), .DEPTH(512), .OUTPUT_REG(1'b1)) u_data (
      .clk       (clk),
      .rst       (rst),
      .push      (word_push),
      .push_data (word_in),
      .space     (space),
      .pop       (lane_data_pop[lane]),
      .head      (lane_data[lane]),
      .valid     ()
    );

    tm_lut_fifo #(.WIDTH($bits(write_cmd_t)), .DEPTH(16), .ROOM(6)) u_cmd (
      .clk         (clk),
      .rst         (rst),
      .push        (cmd_push),
      .push_data   (cmd_in),
      .full        (),
      .almost_full (cmd_tight),
      .pop         (lane_cmd_pop[lane]),
      .head        (lane_cmd[lane]),
      .empty       (lane_cmd_empty[lane])
    );
  end

  // Read queue
  logic      read_cmd_empty, read_cmd_almost_full, read_cmd_pop;
  read_cmd_t read_head;

  tm_lut_fifo #(.WIDTH($bits(read_cmd_t)), .DEPTH(16)) u_read_cmd (
    .clk       (clk),
    .rst       (rst),
    .push      (rd_cmd_valid),
    .push_data (rd_cmd),
    .full      (),
    .almost_full (read_cmd_almost_full),
    .pop       (read_cmd_pop),
    .head      (read_head),
    .empty     (read_cmd_empty)
  );

  // Ready is registered and keeps two entries spare. The engine registers it again, and its
  // read commands come at least six cycles apart.
  always_ff @(posedge clk) begin
    if (rst) rd_cmd_ready <= 1'b0;
    else     rd_cmd_ready <= !read_cmd_almost_full;
  end

  // Controller state
  state_t      state;
  logic [INIT_BITS-1:0] init_timer;
  logic [3:0]  init_refreshes;
  logic [3:0]  since_active, since_precharge, since_refresh, since_write;
  logic [10:0] refresh_timer;
  logic        refresh_due;
  logic        lane_turn;

  logic        op_write;
  logic        op_lane;
  logic [13:0] op_desc;
  logic [8:0]  op_col;
  logic [6:0]  op_left;
  logic        op_last;
  logic        op_release;

  // A release is pushed to a register of its own in the engine, one at a time. The credit is
  // back when the engine's return pulse says that register has been used. A write that ends
  // in a release starts only with the credit in hand.
  logic        release_credit;

  logic        read_active;
  logic [13:0] read_desc;
  logic [8:0]  read_col;
  logic [8:0]  read_left;
  logic [9:0]  read_credit;

  logic [3:0]  cmd_q;
  logic [1:0]  ba_q;
  logic [11:0] addr_q;
  logic [31:0] dq_q;
  logic        oe_q;
  logic [READ_DELAY-1:0] read_pipe;
  logic [31:0] read_word;

  // Next access
  logic       writes_waiting;
  logic       pick_lane;
  write_cmd_t pick_cmd;
  logic       can_activate;
  logic       can_refresh;
  logic [8:0] next_read_left;
  logic [8:0] next_read_col;
  logic [6:0] next_chunk;
  logic       read_possible;
  logic       beat, last_beat;

  // The idle decision starts from registered queue heads. A head is marked empty for one cycle
  // after its pop, until the next entry has been registered.
  logic [1:0]       lane_ready_q;
  write_cmd_t [1:0] lane_head_q;
  logic [1:0]       lane_bare_q;
  logic             read_ready_q;
  logic [13:0]      head_desc;
  logic [6:0]       head_chunk;
  logic [8:0]       head_left;

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_ready_q <= '0;
      read_ready_q <= 1'b0;
    end else begin
      lane_ready_q <= ~lane_cmd_empty & ~lane_cmd_pop;
      read_ready_q <= !read_cmd_empty && !read_cmd_pop;
    end
    lane_head_q <= lane_cmd;
    lane_bare_q <= {lane_cmd[1].count == '0, lane_cmd[0].count == '0};
    head_desc   <= read_head.desc;
    head_chunk  <= (read_head.words >= 9'(CHUNK_WORDS)) ? 7'(CHUNK_WORDS) : read_head.words[6:0];
    head_left   <= left_after(read_head.words);
  end

  logic pick_bare;

  assign writes_waiting = |lane_ready_q;
  assign pick_lane      = lane_ready_q[lane_turn] ? lane_turn : !lane_turn;
  assign pick_cmd       = lane_head_q[pick_lane];
  assign pick_bare      = lane_bare_q[pick_lane];
  // A counter reads 0 in the cycle after its command, so a spacing of T cycles needs T - 1.
  // Both flags are registered from the counters a cycle early, and cleared by any command that
  // restarts one of their counters and leaves the state where the flag is used. An ACTIVE
  // always leaves for a burst, so it need not clear them, and tMRD is two cycles, so clearing
  // them on the MODE command covers it.
  logic precharge_now, refresh_now, mode_now;

  assign precharge_now = state == S_INIT_PRECHARGE ||
                         (state == S_CLOSE && since_active >= 4'(T_RAS - 1) && since_write >= 4'(T_WR - 1));
  assign refresh_now   = can_refresh && (state == S_INIT_REFRESH || (state == S_IDLE && refresh_due));
  assign mode_now      = can_refresh && state == S_INIT_MODE;

  always_ff @(posedge clk) begin
    if (rst) begin
      can_activate <= 1'b0;
      can_refresh  <= 1'b0;
    end else begin
      can_activate <= !precharge_now && !refresh_now && !mode_now &&
                      since_active >= 4'(T_RC - 2) && since_precharge >= 4'(T_RP - 2) &&
                      since_refresh >= 4'(T_RFC - 2);
      can_refresh  <= !precharge_now && !refresh_now && !mode_now &&
                      since_precharge >= 4'(T_RP - 2) && since_refresh >= 4'(T_RFC - 2);
    end
  end

  // Read data FIFO by the pins, emptied onto the push link whenever the merger's registered
  // room flag allows
  logic        read_fifo_valid, read_send, merge_room_q;
  logic [31:0] read_fifo_head;

  tm_bram_fifo #(.WIDTH(32), .DEPTH(READ_FIFO), .OUTPUT_REG(1'b1)) u_read_data (
    .clk       (clk),
    .rst       (rst),
    .push      (read_pipe[READ_DELAY-1]),
    .push_data (read_word),
    .space     (),
    .pop       (read_send),
    .head      (read_fifo_head),
    .valid     (read_fifo_valid)
  );

  assign read_send = read_fifo_valid && merge_room_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      merge_room_q <= 1'b0;
      rd_push      <= 1'b0;
    end else begin
      merge_room_q <= rd_room;
      rd_push      <= read_send;
    end
    rd_push_data <= read_fifo_head;
  end

  // Read credit toward the read data FIFO. Pops are counted a cycle late and a read needs room
  // for a whole chunk and two words, so the issue decision sees only a registered flag. The
  // two words cover the beats of the cycle the flag is old and of the last beat.
  logic read_beat, pop_seen, read_room, read_room_q;

  assign read_beat = beat && !op_write;
  assign read_room = read_credit >= 10'(CHUNK_WORDS + 2);

  always_ff @(posedge clk) begin
    if (rst) begin
      pop_seen    <= 1'b0;
      read_room_q <= 1'b0;
    end else begin
      pop_seen    <= read_send;
      read_room_q <= read_room;
    end
  end

  // The chunk of a new read is taken from flops registered with the read queue head
  logic [13:0] next_read_desc;
  logic [8:0]  left_after_chunk;
  logic [6:0]  following_chunk;

  assign next_read_desc  = read_active ? read_desc : head_desc;
  assign next_read_col   = read_active ? read_col : 9'd0;
  assign next_chunk      = read_active ? following_chunk : head_chunk;
  assign next_read_left  = read_active ? left_after(read_left) : head_left;

  assign read_possible   = (read_active || read_ready_q) && read_room_q;

  // Beats and continuation
  logic continue_write, continue_read;
  write_cmd_t same_lane_cmd;

  // A write command is queued no earlier than its last data word and takes at least three
  // cycles to reach its first beat, so the beat need not wait for write data. The beat is a
  // flop, set a cycle ahead of the row's first column and cleared after the burst's last. The
  // last beat is flagged by a flop that follows the count.
  assign last_beat = beat && op_last;

  // Whether the row stays open is decided from registered conditions, because the last beat
  // is already a long path. They are a cycle old, so no continuation follows a fresh one.
  logic write_may_continue, read_may_continue, continued;

  assign same_lane_cmd    = lane_head_q[op_lane];
  assign left_after_chunk = read_left;
  assign following_chunk  = (left_after_chunk >= 9'(CHUNK_WORDS)) ? 7'(CHUNK_WORDS) : left_after_chunk[6:0];

  // The write data path takes copies of the beat of its own, so that the data FIFO pops, the
  // write data register and the output enable share no logic with the rest of the controller.
  logic       beat_next;
  logic [1:0] lane_beat;
  logic       write_beat;

  assign beat_next = state == S_BURST && since_active >= 4'(T_RCD - 2) &&
                     !(last_beat && !continue_write && !continue_read);

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_beat  <= '0;
      write_beat <= 1'b0;
      oe_q       <= 1'b0;
    end else begin
      lane_beat  <= {beat_next && op_write && op_lane, beat_next && op_write && !op_lane};
      write_beat <= beat_next && op_write;
      oe_q       <= write_beat;
    end
    if (write_beat) dq_q <= lane_data[op_lane];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat               <= 1'b0;
      write_may_continue <= 1'b0;
      read_may_continue  <= 1'b0;
      continued          <= 1'b0;
    end else begin
      beat               <= beat_next;
      write_may_continue <= op_write && lane_ready_q[op_lane] && same_lane_cmd.desc == op_desc &&
                            !lane_bare_q[op_lane] && !same_lane_cmd.release_slot && !refresh_due;
      read_may_continue  <= !op_write && read_active && left_after_chunk != '0 && !writes_waiting &&
                            !refresh_due && read_room;
      continued          <= last_beat && (continue_write || continue_read);
    end
  end

  assign continue_write = write_may_continue && !continued;
  assign continue_read  = read_may_continue && !continued;

  always_ff @(posedge clk) begin
    if (rst) begin
      state           <= S_INIT_WAIT;
      init_timer      <= INIT_BITS'(INIT_CYCLES);
      init_refreshes  <= '0;
      since_active    <= '1;
      since_precharge <= '1;
      since_refresh   <= '1;
      since_write     <= '1;
      refresh_timer   <= 11'(REFRESH_CYCLES);
      refresh_due     <= 1'b0;
      lane_turn       <= 1'b0;
      op_write        <= 1'b0;
      op_lane         <= 1'b0;
      op_desc         <= '0;
      op_col          <= '0;
      op_left         <= '0;
      op_last         <= 1'b0;
      op_release      <= 1'b0;
      read_active     <= 1'b0;
      read_desc       <= '0;
      read_col        <= '0;
      read_left       <= '0;
      read_credit     <= 10'(READ_FIFO);
      release_push    <= 1'b0;
      release_credit  <= 1'b1;
      release_desc    <= '0;
      cmd_q           <= CMD_NOP;
      ba_q            <= '0;
      addr_q          <= '0;
      read_pipe       <= '0;
    end else begin
      cmd_q <= CMD_NOP;

      if (since_active    != '1) since_active    <= since_active + 1'b1;
      if (since_precharge != '1) since_precharge <= since_precharge + 1'b1;
      if (since_refresh   != '1) since_refresh   <= since_refresh + 1'b1;
      if (since_write     != '1) since_write     <= since_write + 1'b1;

      release_push <= 1'b0;
      if (release_return) release_credit <= 1'b1;

      // Refresh interval
      if (state != S_INIT_WAIT && state != S_INIT_PRECHARGE && state != S_INIT_REFRESH &&
          state != S_INIT_MODE) begin
        if (refresh_timer == '0) begin
          refresh_timer <= 11'(REFRESH_CYCLES);
          refresh_due   <= 1'b1;
        end else begin
          refresh_timer <= refresh_timer - 1'b1;
        end
      end

      if (read_beat && !pop_seen)      read_credit <= read_credit - 1'b1;
      else if (!read_beat && pop_seen) read_credit <= read_credit + 1'b1;

      read_pipe <= {read_pipe[READ_DELAY-2:0], read_beat};

      case (state)
        S_INIT_WAIT: begin
          if (init_timer == '0) state <= S_INIT_PRECHARGE;
          else                  init_timer <= init_timer - 1'b1;
        end

        S_INIT_PRECHARGE: begin
          cmd_q           <= CMD_PRECHARGE;
          addr_q          <= 12'h400;
          since_precharge <= '0;
          init_refreshes  <= 4'(INIT_REFRESHES);
          state           <= S_INIT_REFRESH;
        end

        S_INIT_REFRESH: begin
          if (can_refresh) begin
            cmd_q          <= CMD_REFRESH;
            since_refresh  <= '0;
            init_refreshes <= init_refreshes - 1'b1;
            if (init_refreshes == 4'd1) state <= S_INIT_MODE;
          end
        end

        S_INIT_MODE: begin
          if (can_refresh) begin
            cmd_q      <= CMD_MODE;
            ba_q       <= 2'b00;
            addr_q     <= MODE_WORD;
            state      <= S_IDLE;
          end
        end

        // The operands of the next access are loaded in every idle cycle, so only the command
        // waits on the decision. Nothing uses them before an ACTIVE. Bank and address load only
        // with a command that uses them, so that a queue head holding no entry never reaches
        // the pins.
        S_IDLE: begin
          if (writes_waiting) begin
            op_write   <= 1'b1;
            op_lane    <= pick_lane;
            op_desc    <= pick_cmd.desc;
            op_col     <= pick_cmd.col;
            op_left    <= pick_cmd.count;
            op_last    <= pick_cmd.count == 7'd1;
            op_release <= pick_cmd.release_slot;
          end else begin
            op_write   <= 1'b0;
            op_desc    <= next_read_desc;
            op_col     <= next_read_col;
            op_left    <= next_chunk;
            op_last    <= next_chunk == 7'd1;
            op_release <= 1'b0;
          end

          if (refresh_due) begin
            if (can_refresh) begin
              cmd_q         <= CMD_REFRESH;
              since_refresh <= '0;
              refresh_due   <= 1'b0;
            end
          end else if (writes_waiting) begin
            if (pick_bare) begin
              if (release_credit) begin
                release_push   <= 1'b1;
                release_credit <= 1'b0;
                release_desc   <= pick_cmd.desc;
                lane_turn     <= !pick_lane;
              end
            end else if (can_activate && !(pick_cmd.release_slot && !release_credit)) begin
              cmd_q        <= CMD_ACTIVE;
              ba_q         <= pick_cmd.desc[2:1];
              addr_q       <= {1'b0, pick_cmd.desc[13:3]};
              since_active <= '0;
              lane_turn    <= !pick_lane;
              state        <= S_BURST;
            end
          end else if (read_possible && can_activate) begin
            cmd_q        <= CMD_ACTIVE;
            ba_q         <= next_read_desc[2:1];
            addr_q       <= {1'b0, next_read_desc[13:3]};
            since_active <= '0;
            read_active  <= 1'b1;
            read_desc    <= next_read_desc;
            read_col     <= next_read_col + 9'(next_chunk);
            read_left    <= next_read_left;
            state        <= S_BURST;
          end
        end

        S_BURST: begin
          if (beat) begin
            cmd_q   <= op_write ? CMD_WRITE : CMD_READ;
            ba_q    <= op_desc[2:1];
            addr_q  <= {3'b000, op_col};
            op_col  <= op_col + 1'b1;
            op_left <= op_left - 1'b1;
            op_last <= op_left == 7'd2;
            if (op_write) since_write <= '0;

            if (last_beat) begin
              if (op_write && op_release) begin
                release_push   <= 1'b1;
                release_credit <= 1'b0;
                release_desc   <= op_desc;
              end

              if (continue_write) begin
                op_col     <= same_lane_cmd.col;
                op_left    <= same_lane_cmd.count;
                op_last    <= same_lane_cmd.count == 7'd1;
                op_release <= same_lane_cmd.release_slot;
              end else if (continue_read) begin
                op_col    <= read_col;
                op_left   <= following_chunk;
                op_last   <= following_chunk == 7'd1;
                read_col  <= read_col + 9'(following_chunk);
                read_left <= left_after(read_left);
              end else begin
                state <= S_CLOSE;
              end

              if (!op_write && read_left == '0) read_active <= 1'b0;
            end
          end
        end

        S_CLOSE: begin
          if (since_active >= 4'(T_RAS - 1) && since_write >= 4'(T_WR - 1)) begin
            cmd_q           <= CMD_PRECHARGE;
            ba_q            <= op_desc[2:1];
            addr_q          <= 12'h000;
            since_precharge <= '0;
            state           <= S_IDLE;
          end
        end

        default: state <= S_IDLE;
      endcase
    end
  end

  // FIFO pops follow the decisions above
  always_comb begin
    lane_cmd_pop  = '0;
    read_cmd_pop  = 1'b0;

    if (state == S_IDLE && !refresh_due && writes_waiting) begin
      if (pick_bare) begin
        if (release_credit) lane_cmd_pop[pick_lane] = 1'b1;
      end else if (can_activate && !(pick_cmd.release_slot && !release_credit)) begin
        lane_cmd_pop[pick_lane] = 1'b1;
      end
    end

    if (state == S_IDLE && !refresh_due && !writes_waiting && read_possible && can_activate &&
        !read_active) begin
      read_cmd_pop = 1'b1;
    end

    if (beat && op_write && last_beat && continue_write) lane_cmd_pop[op_lane] = 1'b1;
  end

  assign lane_data_pop = lane_beat;

  // Status toward the engine, registered because the engine sits across the die
  always_ff @(posedge clk) begin
    if (rst) begin
      ready      <= 1'b0;
      reads_busy <= 1'b0;
    end else begin
      ready      <= state == S_IDLE || state == S_BURST || state == S_CLOSE;
      reads_busy <= read_active || !read_cmd_empty || (state != S_IDLE && !op_write && ready) ||
                    (|read_pipe);
    end
  end

  tm_sdram_io u_io (
    .clk         (clk),
    .rst         (rst),
    .cmd         (cmd_q),
    .ba          (ba_q),
    .addr        (addr_q),
    .dqm         (4'b0000),
    .dq_out      (dq_q),
    .dq_oe       (oe_q),
    .dq_in       (read_word),
    .sdram_clk   (sdram_clk),
    .sdram_cke   (sdram_cke),
    .sdram_cs_n  (sdram_cs_n),
    .sdram_ras_n (sdram_ras_n),
    .sdram_cas_n (sdram_cas_n),
    .sdram_we_n  (sdram_we_n),
    .sdram_ba    (sdram_ba),
    .sdram_addr  (sdram_addr),
    .sdram_dqm   (sdram_dqm),
    .sdram_dq    (sdram_dq)
  );
endmodule
