// Configuration flash controller. The host writes a page into the buffer and a command into
// the register file, and the sequencer turns the command into SPI transactions: status polls
// until the part is idle, a write enable, then the read, program or erase itself, and for a
// program or erase a last poll until the part has finished. The SPI master runs in mode 0 at a
// quarter of clk, one bit every four cycles, with chip select, MOSI and MISO registered in their
// I/O cells.
module tm_flash_ctrl (
  input  logic        clk,
  input  logic        rst,

  input  logic        req_valid,
  input  logic        req_write,
  input  logic [7:0]  req_addr,
  input  logic [31:0] req_wdata,
  output logic        resp_valid,
  output logic [31:0] resp_rdata,

  output logic        flash_clk,
  output logic        flash_cs_n,
  output logic        flash_mosi,
  input  logic        flash_miso
);
  localparam logic [2:0] OP_READ_ID = 3'd1;
  localparam logic [2:0] OP_READ    = 3'd2;
  localparam logic [2:0] OP_PROGRAM = 3'd3;
  localparam logic [2:0] OP_ERASE   = 3'd4;
  localparam logic [2:0] OP_CRC     = 3'd5;
  localparam logic [2:0] OP_STATUS  = 3'd6;

  localparam logic [7:0] CMD_READ_ID      = 8'h9F;
  localparam logic [7:0] CMD_READ         = 8'h03;
  localparam logic [7:0] CMD_WRITE_ENABLE = 8'h06;
  localparam logic [7:0] CMD_PROGRAM      = 8'h02;
  localparam logic [7:0] CMD_ERASE        = 8'hD8;
  localparam logic [7:0] CMD_STATUS       = 8'h05;

  localparam logic [31:0] UNLOCK_KEY = 32'h474F_4C44;
  localparam logic [31:0] CRC_POLY   = 32'hEDB8_8320;

  // Poll limits in clk cycles, counted from the start of the poll
  localparam logic [29:0] PROGRAM_LIMIT = 30'd1 << 20;
  localparam logic [29:0] ERASE_LIMIT   = 30'd1 << 29;

  // Chip select stays high this long between two transactions
  localparam int GAP_CYCLES = 16;

  // Local reset
  // The shell's reset comes from across the die, so the logic takes a registered copy. The pins
  // take the shell's reset itself, which acts at once.
  logic reset;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) reset <= 1'b1;
    else     reset <= 1'b0;
  end

  // Register access stage
  logic        access_valid, access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic        page_hit;

  always_ff @(posedge clk) begin
    if (reset) access_valid <= 1'b0;
    else     access_valid <= req_valid;
    access_write <= req_write;
    access_addr  <= req_addr;
    access_wdata <= req_wdata;
  end

  assign page_hit = access_addr[7:6] == 2'b10;

  // Page buffer
  // 64 words of 32 bits in distributed RAM with one write port and one read port. The read
  // port serves a register read in the cycle of the access and prefetches the program
  // engine's next word in every other cycle.
  (* ram_style = "distributed" *) logic [31:0] page [64];
  logic        page_write;
  logic [5:0]  page_write_index, page_read_index;
  logic [31:0] page_write_data, page_read_data;

  always_ff @(posedge clk) begin
    if (page_write) page[page_write_index] <= page_write_data;
  end

  assign page_read_data = page[page_read_index];

  // SPI transaction engine
  // A transaction sends a header of one or four bytes, then sends or receives data bytes.
  // Each bit takes four cycles with the clock low in phases 0 and 1 and high in 2 and 3, so
  // the flash shifts on the falling edge and samples MOSI two cycles after it changes.
  logic        transfer_start, transfer_long, transfer_send;
  logic [31:0] transfer_header;
  logic [24:0] transfer_bytes;
  logic        transfer_done;

  logic        active, tail, selected;
  logic [1:0]  phase;
  logic [2:0]  bit_index;
  logic [1:0]  byte_in_word;
  logic [2:0]  header_left;
  logic [25:0] bytes_left;
  logic        sending;
  logic [31:0] shift;
  logic [5:0]  word_index, word_index_fill;
  logic [31:0] next_word;
  logic [4:0]  gap;
  logic        take_bit;

  (* syn_useioff *) logic miso_pin;
  logic [31:0] receive;
  logic [4:0]  receive_count;
  logic        byte_ready, word_ready;

  always_ff @(posedge clk) begin
    transfer_done <= 1'b0;

    if (reset) begin
      active       <= 1'b0;
      tail         <= 1'b0;
      selected     <= 1'b0;
      phase        <= '0;
      bit_index    <= '0;
      byte_in_word <= '0;
      header_left  <= '0;
      bytes_left   <= '0;
      sending      <= 1'b0;
      shift        <= '0;
      word_index   <= '0;
      gap          <= '0;
      take_bit     <= 1'b0;
    end else if (transfer_start) begin
      active       <= 1'b1;
      selected     <= 1'b1;
      phase        <= '0;
      bit_index    <= '0;
      byte_in_word <= '0;
      header_left  <= transfer_long ? 3'd4 : 3'd1;
      bytes_left   <= {1'b0, transfer_bytes} + (transfer_long ? 26'd4 : 26'd1);
      sending      <= transfer_send;
      shift        <= transfer_header;
      word_index   <= '0;
      take_bit     <= 1'b0;
    end else if (active) begin
      phase    <= phase + 1'b1;
      take_bit <= 1'b0;

      if (phase == 2'd3) begin
        take_bit  <= header_left == 3'd0 && !sending;
        bit_index <= bit_index + 1'b1;
        shift     <= {shift[30:0], 1'b0};

        if (bit_index == 3'd7) begin
          bytes_left   <= bytes_left - 1'b1;
          byte_in_word <= byte_in_word + 1'b1;
          if (header_left != 3'd0) header_left <= header_left - 1'b1;

          if (bytes_left == 26'd1) begin
            active <= 1'b0;
            tail   <= 1'b1;
          end else if (byte_in_word == 2'd3 && sending) begin
            shift      <= next_word;
            word_index <= word_index + 1'b1;
          end
        end
      end
    end else if (tail) begin
      // The last bit is taken in this cycle, then the chip select rises
      tail     <= 1'b0;
      take_bit <= 1'b0;
      selected <= 1'b0;
      gap      <= 5'(GAP_CYCLES - 1);
    end else if (gap != '0) begin
      gap <= gap - 1'b1;
      if (gap == 5'd1) transfer_done <= 1'b1;
    end
  end

  // Receive
  // MISO is captured three cycles after the falling edge leaves, so the bit of one period
  // reaches the fabric in phase 0 of the next, or in the tail after the last bit.
  always_ff @(posedge clk) begin
    byte_ready <= 1'b0;
    word_ready <= 1'b0;

    if (reset) begin
      receive_count <= '0;
    end else if (transfer_start) begin
      receive_count <= '0;
    end else if (take_bit) begin
      receive       <= {receive[30:0], miso_pin};
      receive_count <= receive_count + 1'b1;
      byte_ready    <= receive_count[2:0] == 3'd7;
      word_ready    <= receive_count == 5'd31;
    end
  end

  // Pins
  // Chip select and the clock are set at once by the reset, because a loss of PLL lock may
  // stop clk in the middle of a transaction.
  (* syn_useioff *) logic cs_pin;
  (* syn_useioff *) logic mosi_pin;
  logic clock_pin;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      cs_pin    <= 1'b1;
      clock_pin <= 1'b0;
    end else begin
      cs_pin    <= !selected;
      clock_pin <= active && phase[1];
    end
  end

  always_ff @(posedge clk) begin
    mosi_pin <= shift[31];
    miso_pin <= flash_miso;
  end

  assign flash_cs_n = cs_pin;
  assign flash_mosi = mosi_pin;
  assign flash_clk  = clock_pin;

  // CRC-32 of one byte, reflected
  function automatic logic [31:0] crc_byte(input logic [31:0] crc, input logic [7:0] data);
    logic [31:0] next;
    next = crc ^ {24'd0, data};
    for (int i = 0; i < 8; i++) next = next[0] ? (next >> 1) ^ CRC_POLY : next >> 1;
    return next;
  endfunction

  // Command sequencer
  typedef enum logic [2:0] {
    IDLE,
    POLL,
    POLL_WAIT,
    ENABLE,
    ENABLE_WAIT,
    TRANSFER,
    TRANSFER_WAIT,
    FINISH
  } state_t;

  state_t      state;
  logic [2:0]  op, op_written;
  logic [23:0] address, command_address;
  logic [24:0] length, command_length;
  logic        busy, done, refused, rejected, timed_out;
  logic        armed;
  logic [7:0]  flash_status;
  logic [23:0] jedec_id, id_shift;
  logic [31:0] crc, crc_result;
  logic        final_poll;
  logic [29:0] poll_timer;
  logic        poll_expired;
  logic        reading_status;

  logic        command_write, status_write, buffer_write;
  logic        op_valid, aligned, protected_range;
  logic [3:0]  status_clear;

  assign command_write = access_valid && access_write && !page_hit && access_addr[2:0] == 3'd0;
  assign status_write  = access_valid && access_write && !page_hit && access_addr[2:0] == 3'd3;
  assign buffer_write  = access_valid && access_write && page_hit;
  assign status_clear  = status_write ? access_wdata[4:1] : 4'd0;

  assign op_valid = access_wdata[2:0] != 3'd0 && access_wdata[2:0] != 3'd7;
  assign aligned  = !(access_wdata[2:0] == OP_PROGRAM && address[7:0] != 8'd0) &&
                    !(access_wdata[2:0] == OP_ERASE && address[15:0] != 16'd0);

  // The golden slot and the block of the jump command
  assign protected_range = (access_wdata[2:0] == OP_PROGRAM || access_wdata[2:0] == OP_ERASE) &&
                           (address[23:22] == 2'b01 || address[23:16] == 8'hFF);

  assign poll_expired = (final_poll && op == OP_PROGRAM) ? poll_timer >= PROGRAM_LIMIT
                                                        : poll_timer >= ERASE_LIMIT;

  always_ff @(posedge clk) begin
    transfer_start <= 1'b0;

    if (reset) begin
      state          <= IDLE;
      op             <= '0;
      op_written     <= '0;
      address        <= '0;
      length         <= '0;
      command_address <= '0;
      command_length <= '0;
      busy           <= 1'b0;
      done           <= 1'b0;
      refused        <= 1'b0;
      rejected       <= 1'b0;
      timed_out      <= 1'b0;
      armed          <= 1'b0;
      flash_status   <= '0;
      jedec_id       <= '0;
      id_shift       <= '0;
      crc            <= '1;
      crc_result     <= '0;
      final_poll     <= 1'b0;
      poll_timer     <= '0;
      reading_status <= 1'b0;
      transfer_long  <= 1'b0;
      transfer_send  <= 1'b0;
      transfer_header <= '0;
      transfer_bytes <= '0;
    end else begin
      // Flags, a new event wins over its clearing write
      done      <= done && !status_clear[0];
      refused   <= refused && !status_clear[1];
      rejected  <= rejected && !status_clear[2];
      timed_out <= timed_out && !status_clear[3];

      // Plain registers
      if (access_valid && access_write && !page_hit) begin
        case (access_addr[2:0])
          3'd1: address <= access_wdata[23:0];
          3'd2: length  <= access_wdata[24:0];
          3'd6: armed   <= access_wdata == UNLOCK_KEY;
          default: ;
        endcase
      end

      if (buffer_write && busy) rejected <= 1'b1;

      // Command start
      if (command_write) begin
        op_written <= access_wdata[2:0];
        if (busy || !op_valid || !aligned) begin
          rejected <= 1'b1;
        end else if (protected_range && !armed) begin
          refused <= 1'b1;
          done    <= 1'b1;
        end else begin
          busy            <= 1'b1;
          done            <= 1'b0;
          op              <= access_wdata[2:0];
          command_address <= address;
          command_length  <= length;
          final_poll      <= 1'b0;
          poll_timer      <= '0;
          crc             <= '1;
          if (access_wdata[2:0] == OP_PROGRAM || access_wdata[2:0] == OP_ERASE) armed <= 1'b0;
          if (access_wdata[2:0] == OP_READ_ID || access_wdata[2:0] == OP_STATUS) state <= TRANSFER;
          else                                                                  state <= POLL;
        end
      end

      // Received bytes
      if (byte_ready) begin
        if (reading_status)   flash_status <= receive[7:0];
        else if (op == OP_READ_ID) id_shift <= {id_shift[15:0], receive[7:0]};
        else if (op == OP_CRC)     crc      <= crc_byte(crc, receive[7:0]);
      end

      if (state == POLL || state == POLL_WAIT) poll_timer <= poll_timer + 1'b1;

      case (state)
        IDLE: ;

        POLL: begin
          transfer_start  <= 1'b1;
          transfer_long   <= 1'b0;
          transfer_send   <= 1'b0;
          transfer_header <= {CMD_STATUS, 24'd0};
          transfer_bytes  <= 25'd1;
          reading_status  <= 1'b1;
          state           <= POLL_WAIT;
        end

        POLL_WAIT: if (transfer_done) begin
          reading_status <= 1'b0;
          if (flash_status[0]) begin
            if (poll_expired) begin
              timed_out <= 1'b1;
              busy      <= 1'b0;
              done      <= 1'b1;
              state     <= IDLE;
            end else begin
              state <= POLL;
            end
          end else if (final_poll) begin
            state <= FINISH;
          end else if (op == OP_PROGRAM || op == OP_ERASE) begin
            state <= ENABLE;
          end else if (op == OP_CRC && command_length == '0) begin
            state <= FINISH;
          end else begin
            state <= TRANSFER;
          end
        end

        ENABLE: begin
          transfer_start  <= 1'b1;
          transfer_long   <= 1'b0;
          transfer_send   <= 1'b0;
          transfer_header <= {CMD_WRITE_ENABLE, 24'd0};
          transfer_bytes  <= '0;
          state           <= ENABLE_WAIT;
        end

        ENABLE_WAIT: if (transfer_done) state <= TRANSFER;

        TRANSFER: begin
          transfer_start <= 1'b1;
          transfer_send  <= op == OP_PROGRAM;
          reading_status <= op == OP_STATUS;
          case (op)
            OP_READ_ID: begin
              transfer_long   <= 1'b0;
              transfer_header <= {CMD_READ_ID, 24'd0};
              transfer_bytes  <= 25'd3;
            end
            OP_STATUS: begin
              transfer_long   <= 1'b0;
              transfer_header <= {CMD_STATUS, 24'd0};
              transfer_bytes  <= 25'd1;
            end
            OP_READ: begin
              transfer_long   <= 1'b1;
              transfer_header <= {CMD_READ, command_address};
              transfer_bytes  <= 25'd256;
            end
            OP_PROGRAM: begin
              transfer_long   <= 1'b1;
              transfer_header <= {CMD_PROGRAM, command_address};
              transfer_bytes  <= 25'd256;
            end
            OP_ERASE: begin
              transfer_long   <= 1'b1;
              transfer_header <= {CMD_ERASE, command_address};
              transfer_bytes  <= '0;
            end
            default: begin
              transfer_long   <= 1'b1;
              transfer_header <= {CMD_READ, command_address};
              transfer_bytes  <= command_length;
            end
          endcase
          state <= TRANSFER_WAIT;
        end

        TRANSFER_WAIT: if (transfer_done) begin
          reading_status <= 1'b0;
          if (op == OP_PROGRAM || op == OP_ERASE) begin
            final_poll <= 1'b1;
            poll_timer <= '0;
            state      <= POLL;
          end else begin
            state <= FINISH;
          end
        end

        FINISH: begin
          busy  <= 1'b0;
          done  <= 1'b1;
          state <= IDLE;
          if (op == OP_READ_ID) jedec_id <= id_shift;
          if (op == OP_CRC) crc_result <= ~crc;
        end

        default: state <= IDLE;
      endcase
    end
  end

  // Page buffer ports
  // Register writes are refused while a command runs, so they never meet the fill of a READ.
  assign page_write       = (buffer_write && !busy) || (word_ready && op == OP_READ);
  assign page_write_index = busy ? word_index_fill : access_addr[5:0];
  assign page_write_data  = busy ? receive : access_wdata;
  assign page_read_index  = (access_valid && !access_write && page_hit) ? access_addr[5:0] : word_index;

  always_ff @(posedge clk) begin
    if (reset || transfer_start) word_index_fill <= '0;
    else if (word_ready)       word_index_fill <= word_index_fill + 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!(access_valid && !access_write && page_hit)) next_word <= page_read_data;
  end

  // Answers
  always_ff @(posedge clk) begin
    if (reset) resp_valid <= 1'b0;
    else     resp_valid <= access_valid;

    resp_rdata <= '0;
    if (page_hit) begin
      resp_rdata <= page_read_data;
    end else begin
      case (access_addr[2:0])
        3'd0: resp_rdata <= {29'd0, op_written};
        3'd1: resp_rdata <= {8'd0, address};
        3'd2: resp_rdata <= {7'd0, length};
        3'd3: resp_rdata <= {15'd0, armed, flash_status, 3'd0, timed_out, rejected, refused, done, busy};
        3'd4: resp_rdata <= {8'd0, jedec_id};
        3'd5: resp_rdata <= crc_result;
        3'd6: resp_rdata <= {31'd0, armed};
        default: ;
      endcase
    end
  end
endmodule
