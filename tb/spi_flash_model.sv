// 128 Mbit SPI NOR configuration flash, JEDEC command subset, with SPI timing checks
//
// The part is assumed, because the board names none, with the figures of Flash part in the
// specification: page program at most 3 ms, 64 KB block erase at most 2 s, the standard read
// (0x03) up to 50 MHz, 50 ns chip select high time, output valid 8 ns after the falling edge.
// Program and erase last PROGRAM_NS and ERASE_NS here, which a simulation keeps short.
`timescale 1ns/1ps

module spi_flash_model #(
  parameter string       NAME         = "flash",
  parameter int          ADDRESS_BITS = 24,
  parameter logic [23:0] JEDEC_ID     = 24'hEF4018,
  parameter real         PROGRAM_NS   = 5000.0,
  parameter real         ERASE_NS     = 40000.0,
  parameter real         SCK_MIN_NS   = 20.0,
  parameter real         SCK_HIGH_NS  = 8.0,
  parameter real         SCK_LOW_NS   = 8.0,
  parameter real         CS_HIGH_NS   = 50.0,
  parameter real         CS_SETUP_NS  = 5.0,
  parameter real         CS_HOLD_NS   = 5.0,
  parameter real         DATA_SETUP_NS = 3.0,
  parameter real         DATA_HOLD_NS = 3.0,
  parameter real         OUTPUT_NS    = 8.0
) (
  input  logic sck,
  input  logic cs_n,
  input  logic mosi,
  output wire  miso,
  input  logic wp_n,
  input  logic hold_n
);

  localparam int BYTES = 1 << ADDRESS_BITS;
  localparam int PAGE = 256;
  localparam int BLOCK = 65536;

  bit [7:0] memory [0:BYTES-1];

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $error("%s: %.0f ns: %s", NAME, $realtime, message);
  endtask

  // Status register 1
  bit wip = 0;
  bit wel = 0;

  // Counts the testbench reads
  int reads = 0, programs = 0, erases = 0, ids = 0, status_reads = 0;
  int programs_started = 0, erases_started = 0;
  int ignored_while_busy = 0, cut_frames = 0;
  int lost_programs = 0, lost_erases = 0;

  // Operation in flight
  typedef enum {IDLE, PROGRAMMING, ERASING} operation_t;
  operation_t operation = IDLE;
  int         operation_address = 0;
  real        operation_start = 0.0;
  real        operation_ns = 0.0;
  int         operation_serial = 0;
  bit [7:0]   program_data [PAGE];
  bit         program_written [PAGE];
  bit [7:0]   frame_data [PAGE];
  bit         frame_written [PAGE];

  real program_ns = PROGRAM_NS;
  real erase_ns = ERASE_NS;

  initial begin
    string path;
    int    fd, count;

    for (int i = 0; i < BYTES; i++) memory[i] = 8'hFF;
    void'($value$plusargs("flash_program_ns=%f", program_ns));
    void'($value$plusargs("flash_erase_ns=%f", erase_ns));
    if ($value$plusargs("flash_image=%s", path)) begin
      fd = $fopen(path, "rb");
      if (fd == 0) begin
        fail({"cannot open ", path});
      end else begin
        count = $fread(memory, fd, 0);
        $fclose(fd);
        $display("%s: %0d bytes loaded from %s", NAME, count, path);
      end
    end
  end

  function automatic string operation_name();
    return operation == PROGRAMMING ? "program" : operation == ERASING ? "erase" : "idle";
  endfunction

  // Contents to a binary file, for the flash check
  task automatic dump(input string path);
    int fd;
    fd = $fopen(path, "wb");
    if (fd == 0) begin
      fail({"cannot write ", path});
      return;
    end
    for (int i = 0; i < BYTES; i++) $fwrite(fd, "%c", memory[i]);
    $fclose(fd);
  endtask

  task automatic load(input string path, input int address);
    int fd, count;
    fd = $fopen(path, "rb");
    if (fd == 0) begin
      fail({"cannot open ", path});
      return;
    end
    count = $fread(memory, fd, address);
    $fclose(fd);
  endtask

  // Faults the testbench plants. A page program that corrupt_page arms leaves the lowest zero
  // bit of the first byte that programs a zero at one, as a weak cell would, and reports
  // success, so that only a read back finds it.
  int corrupt_countdown = -1;
  int corrupted_address = -1;
  bit stuck_busy = 0;

  task automatic corrupt_page(input int programs_from_now);
    corrupt_countdown = programs_from_now;
  endtask

  // Keeps WIP set until released, for the controller's time-outs
  task automatic hold_busy(input bit on);
    stuck_busy = on;
    if (on) wip = 1;
    else if (operation == IDLE) wip = 0;
  endtask

  task automatic finish_operation();
    if (operation == PROGRAMMING) begin
      bit corrupt;
      corrupt = corrupt_countdown == 0;
      if (corrupt_countdown >= 0) corrupt_countdown--;
      for (int i = 0; i < PAGE; i++) begin
        if (program_written[i]) begin
          bit [7:0] data;
          data = program_data[i];
          if (corrupt && data != 8'hFF && (memory[operation_address + i] & data) != memory[operation_address + i]) begin
            for (int b = 0; b < 8; b++)
              if (!data[b] && memory[operation_address + i][b]) begin
                data[b] = 1'b1;
                break;
              end
            corrupted_address = operation_address + i;
            corrupt = 0;
            $display("%s: %.0f ns: page 0x%06x left one bit unprogrammed at 0x%06x", NAME, $realtime,
                     operation_address, corrupted_address);
          end
          memory[operation_address + i] &= data;
        end
      end
      if (corrupt) corrupt_countdown = 0;
      programs++;
    end else if (operation == ERASING) begin
      for (int i = 0; i < BLOCK; i++) memory[operation_address + i] = 8'hFF;
      erases++;
    end
    operation = IDLE;
    wel = 0;
    if (!stuck_busy) wip = 0;
  endtask

  // A power loss abandons the operation in flight and clears the latches. A page program
  // leaves the bytes of the page that its elapsed share of the program time reached
  // programmed and the rest as they were, and an erase leaves the same share of the block
  // from its start erased. A real part leaves cells in between as well, so a read of the
  // abandoned range is not trusted by any check.
  task automatic power_loss();
    int done;
    if (operation != IDLE) begin
      done = int'(($realtime - operation_start) / operation_ns * (operation == PROGRAMMING ? PAGE : BLOCK));
      if (operation == PROGRAMMING) begin
        for (int i = 0; i < done && i < PAGE; i++)
          if (program_written[i]) memory[operation_address + i] &= program_data[i];
        lost_programs++;
      end else begin
        for (int i = 0; i < done && i < BLOCK; i++) memory[operation_address + i] = 8'hFF;
        lost_erases++;
      end
      $display("%s: %.0f ns: power lost %0d of %0d bytes into the %s at 0x%06x", NAME, $realtime, done,
               operation == PROGRAMMING ? PAGE : BLOCK, operation_name(), operation_address);
    end
    operation = IDLE;
    operation_serial++;
    wip = 0;
    wel = 0;
    stuck_busy = 0;
  endtask

  // SPI frame
  int        bit_count = 0;
  bit [7:0]  shift_in = 0;
  bit [7:0]  opcode = 0;
  bit [23:0] address = 0;
  bit [7:0]  shift_out = 8'hFF;
  bit        driving = 0;
  bit        ignoring = 0;
  int        read_pointer = 0;
  int        page_bytes = 0;
  logic      out_bit = 1'b1;

  assign miso = driving ? out_bit : 1'bz;

  // A reset of the controller raises the chip select and drops the clock at once, so it can
  // break the hold time of the last edge. While the testbench allows such a cut, the frame is
  // not carried out and the violation is only noted, because the part's response to it is
  // undefined.
  bit cut_allowed = 0;

  task automatic cut_or_fail(input string message);
    if (cut_allowed) begin
      $display("%s: %.0f ns: frame cut by a reset: %s", NAME, $realtime, message);
      ignoring = 1;
      cut_frames++;
    end else begin
      fail(message);
    end
  endtask

  // SPI timing: mode 0, clock low at both chip select edges, deselect time, clock
  // period, high and low times, data setup and hold around the rising edge
  real cs_rise = -1.0e9, cs_fall = -1.0e9;
  real sck_rise = -1.0e9, sck_fall = -1.0e9;
  real mosi_change = -1.0e9;

  always @(negedge cs_n) begin
    cs_fall = $realtime;
    if ($realtime > 0 && sck !== 1'b0) fail("chip select fell with the clock high (mode 0)");
    if ($realtime - cs_rise < CS_HIGH_NS)
      fail($sformatf("chip select high for %.1f ns, at least %.1f needed", $realtime - cs_rise, CS_HIGH_NS));
    if (wp_n !== 1'b1 || hold_n !== 1'b1) fail("WP# or HOLD# not high at chip select");
    bit_count = 0;
    ignoring = 0;
    page_bytes = 0;
    for (int i = 0; i < PAGE; i++) frame_written[i] = 0;
  end

  always @(posedge cs_n) begin
    cs_rise = $realtime;
    driving = 0;
    if (sck !== 1'b0) fail("chip select rose with the clock high (mode 0)");
    if ($realtime - sck_rise < CS_HOLD_NS)
      cut_or_fail($sformatf("chip select rose %.1f ns after the last clock edge", $realtime - sck_rise));
    if (!ignoring && bit_count > 0) end_frame();
  end

  always @(mosi) if (!cs_n) begin
    mosi_change = $realtime;
    if ($realtime - sck_rise < DATA_HOLD_NS)
      fail($sformatf("MOSI changed %.1f ns after the clock rose", $realtime - sck_rise));
  end

  always @(posedge sck) if (cs_n === 1'b0) begin
    if ($realtime - sck_rise < SCK_MIN_NS)
      fail($sformatf("clock period %.1f ns, at least %.1f needed", $realtime - sck_rise, SCK_MIN_NS));
    if ($realtime - sck_fall < SCK_LOW_NS && sck_fall > cs_fall)
      fail($sformatf("clock low for %.1f ns", $realtime - sck_fall));
    if ($realtime - cs_fall < CS_SETUP_NS)
      fail($sformatf("clock rose %.1f ns after chip select fell", $realtime - cs_fall));
    if ($realtime - mosi_change < DATA_SETUP_NS)
      fail($sformatf("MOSI set up %.1f ns before the clock", $realtime - mosi_change));
    if ($isunknown(mosi)) fail("MOSI unknown at the clock");
    sck_rise = $realtime;
    shift_in = {shift_in[6:0], mosi};
    bit_count++;
    if (!ignoring) take_bit();
  end

  always @(negedge sck) if (cs_n === 1'b0) begin
    if ($realtime - sck_rise < SCK_HIGH_NS)
      cut_or_fail($sformatf("clock high for %.1f ns", $realtime - sck_rise));
    sck_fall = $realtime;
    if (driving) begin
      logic next;
      next = shift_out[7];
      shift_out = {shift_out[6:0], 1'b1};
      if (bit_count % 8 == 0) begin
        load_output();
        next = shift_out[7];
        shift_out = {shift_out[6:0], 1'b1};
      end
      out_bit = 1'bx;
      #(OUTPUT_NS);
      if (!cs_n) out_bit = next;
    end
  end

  // Output byte for the bit count reached, loaded at the falling edge that starts it
  task automatic load_output();
    case (opcode)
      8'h9F: shift_out = (bit_count == 8) ? JEDEC_ID[23:16] : (bit_count == 16) ? JEDEC_ID[15:8] :
                         (bit_count == 24) ? JEDEC_ID[7:0] : 8'hFF;
      8'h05: shift_out = {6'd0, wel, wip};
      8'h03: begin
        shift_out = memory[read_pointer];
        read_pointer = (read_pointer + 1) % BYTES;
      end
      default: shift_out = 8'hFF;
    endcase
  endtask

  task automatic take_bit();
    if (bit_count == 8) begin
      opcode = shift_in;
      if (wip && opcode != 8'h05) begin
        ignored_while_busy++;
        fail($sformatf("command 0x%02x while busy", opcode));
        ignoring = 1;
        return;
      end
      case (opcode)
        8'h9F: begin
          driving = 1;
          ids++;
        end
        8'h05: begin
          driving = 1;
          status_reads++;
        end
        8'h03, 8'h02, 8'hD8, 8'h06, 8'h04: ;
        default: begin
          fail($sformatf("unknown command 0x%02x", opcode));
          ignoring = 1;
        end
      endcase
    end else if (bit_count > 8 && bit_count <= 32 && (opcode == 8'h03 || opcode == 8'h02 || opcode == 8'hD8)) begin
      address = {address[22:0], mosi};
      if (bit_count == 32 && opcode == 8'h03) begin
        read_pointer = address;
        driving = 1;
        reads++;
      end
    end else if (bit_count > 32 && opcode == 8'h02 && bit_count % 8 == 0) begin
      int slot;
      slot = (address[7:0] + page_bytes) % PAGE;
      frame_data[slot] = shift_in;
      frame_written[slot] = 1;
      page_bytes++;
    end
  endtask

  task automatic end_frame();
    if (bit_count % 8 != 0) begin
      cut_frames++;
      if (opcode == 8'h02 || opcode == 8'hD8 || opcode == 8'h06 || opcode == 8'h04)
        $display("%s: %.0f ns: command 0x%02x cut after %0d bits, not carried out", NAME, $realtime,
                 opcode, bit_count);
      return;
    end
    case (opcode)
      8'h06: if (bit_count == 8) wel = 1;
      8'h04: if (bit_count == 8) wel = 0;
      8'h02: if (bit_count >= 40) begin
        if (!wel) begin
          fail($sformatf("page program at 0x%06x without write enable", address));
        end else begin
          if (page_bytes > PAGE) $display("%s: %.0f ns: %0d bytes sent to page 0x%06x, the last 256 kept",
                                          NAME, $realtime, page_bytes, address & ~24'hFF);
          for (int i = 0; i < PAGE; i++) begin
            program_data[i] = frame_data[i];
            program_written[i] = frame_written[i];
          end
          start_operation(PROGRAMMING, int'(address) & ~(PAGE - 1), program_ns);
          programs_started++;
        end
      end
      8'hD8: if (bit_count == 32) begin
        if (!wel) begin
          fail($sformatf("block erase at 0x%06x without write enable", address));
        end else begin
          start_operation(ERASING, int'(address) & ~(BLOCK - 1), erase_ns);
          erases_started++;
        end
      end
      default: ;
    endcase
  endtask

  // An operation ends after its time unless a power loss abandoned it in between
  task automatic start_operation(input operation_t kind, input int at, input real duration);
    operation = kind;
    operation_address = at;
    operation_start = $realtime;
    operation_ns = duration;
    wip = 1;
    operation_serial++;
    fork
      begin
        int serial;
        serial = operation_serial;
        #(duration);
        if (serial == operation_serial && operation != IDLE) finish_operation();
      end
    join_none
  endtask

endmodule
