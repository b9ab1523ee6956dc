// Flash controller harness: shell registers, the controller and the flash model, with the
// register port replaced by one access task
`timescale 1ns/1ps

module tb_flash;

  int errors = 0;
  string case_name = "ops";

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("FAIL %.0f ns: %s", $realtime, what);
  endtask

  logic sys_clk = 1'b0;
  logic board_rst = 1'b1;

  always #4.0 sys_clk = ~sys_clk;

  longint cycle = 0;
  always @(posedge sys_clk) cycle++;

  // Registers
  logic        req_valid = 1'b0, req_write = 1'b0, resp_valid;
  logic [15:0] req_addr = '0;
  logic [31:0] req_wdata = '0, resp_rdata;

  // Flash pins
  wire flash_sck, flash_cs_n, flash_mosi, flash_wp_n, flash_hold_n;
  tri1 flash_miso;

  `include "tb_flash_dut.svh"

  spi_flash_model u_flash (
    .sck(flash_sck), .cs_n(flash_cs_n), .mosi(flash_mosi), .miso(flash_miso),
    .wp_n(flash_wp_n), .hold_n(flash_hold_n));

  // Register port model: one access at a time, driven 1 ps after the edge
  task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] value);
    int waited;
    @(posedge sys_clk);
    #0.001;
    req_valid = 1'b1;
    req_write = write;
    req_addr = address;
    req_wdata = data;
    @(posedge sys_clk);
    #0.001;
    req_valid = 1'b0;
    waited = 0;
    while (resp_valid !== 1'b1 && waited < 200) begin
      @(posedge sys_clk);
      waited++;
    end
    if (resp_valid !== 1'b1) fail($sformatf("no answer to the access of %04x", address));
    value = resp_rdata;
  endtask

  task automatic host_write(input logic [15:0] address, input logic [31:0] data);
    logic [31:0] unused;
    access(1'b1, address, data, unused);
  endtask

  task automatic host_read(input logic [15:0] address, output logic [31:0] data);
    access(1'b0, address, 32'd0, data);
  endtask

  `include "flash_pipe.svh"

  // Registers of the controller
  localparam logic [15:0] COMMAND = 16'h0060, ADDRESS = 16'h0061, LENGTH = 16'h0062,
                          STATUS = 16'h0063, JEDEC = 16'h0064, CRC = 16'h0065, UNLOCK = 16'h0066,
                          BUFFER = 16'h0080;
  localparam logic [31:0] KEY = 32'h474F4C44;
  localparam int OP_READ_ID = 1, OP_READ = 2, OP_PROGRAM = 3, OP_ERASE = 4, OP_CRC = 5, OP_STATUS = 6;
  localparam int BUSY = 0, DONE = 1, REFUSED = 2, REJECTED = 3, TIMEOUT = 4;

  task automatic start(input int op, input logic [23:0] address, input logic [24:0] length = 0);
    host_write(STATUS, 32'h1E);
    host_write(ADDRESS, 32'(address));
    host_write(LENGTH, 32'(length));
    host_write(COMMAND, 32'(op));
  endtask

  task automatic finish(output logic [31:0] status, input real limit_ns = 5.0e6, input real every_ns = 500.0);
    real begun;
    begun = $realtime;
    do begin
      #(every_ns);
      host_read(STATUS, status);
    end while (status[BUSY] && $realtime - begun < limit_ns);
    if (status[BUSY]) fail($sformatf("still busy %.0f us after the command", limit_ns / 1000.0));
  endtask

  // One command and its final status against the bits expected in 4..1
  task automatic run(input int op, input logic [23:0] address, input logic [4:1] expected,
                     input string what, input logic [24:0] length = 0);
    logic [31:0] status;
    start(op, address, length);
    finish(status);
    if (status[4:1] !== expected)
      fail($sformatf("%s: status %08x, bits 4..1 %04b expected", what, status, expected));
  endtask

  function automatic logic [31:0] block_sum(input int address, input int bytes);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < bytes; i++) sum = sum * 31 + 32'(u_flash.memory[address + i]);
    return sum;
  endfunction

  task automatic fill_buffer(input int seed);
    for (int word = 0; word < 64; word++)
      host_write(BUFFER + 16'(word), {8'(seed + 4 * word), 8'(seed + 4 * word + 1), 8'(seed + 4 * word + 2),
                                      8'(seed + 4 * word + 3)});
  endtask

  task automatic board_reset();
    @(posedge sys_clk);
    #1;
    u_flash.cut_allowed = 1;
    board_rst = 1'b1;
    repeat (4) @(posedge sys_clk);
    #1;
    board_rst = 1'b0;
    u_flash.cut_allowed = 0;
  endtask

  // Read-only operations: JEDEC ID, READ into the page buffer and its byte order, STATUS, CRC
  task automatic case_ops();
    logic [31:0] value, status;
    int frames;

    run(OP_READ_ID, 0, 4'b0001, "READ_ID");
    host_read(JEDEC, value);
    if (value !== 32'h00EF4018) fail($sformatf("JEDEC ID reads %08x", value));
    host_read(COMMAND, value);
    if (value[2:0] !== 3'd1) fail($sformatf("command reads %08x after READ_ID", value));

    host_write(ADDRESS, 32'hFFFF_FFFF);
    host_read(ADDRESS, value);
    if (value !== 32'h00FF_FFFF) fail($sformatf("address register keeps %08x of all ones", value));
    host_write(LENGTH, 32'hFFFF_FFFF);
    host_read(LENGTH, value);
    if (value !== 32'h01FF_FFFF) fail($sformatf("length register keeps %08x of all ones", value));

    for (int i = 0; i < 256; i++) u_flash.memory[24'h123400 + i] = 8'(i * 13 + 5);
    run(OP_READ, 24'h123400, 4'b0001, "READ");
    for (int word = 0; word < 64; word++) begin
      host_read(BUFFER + 16'(word), value);
      if (value !== {8'(52 * word + 5), 8'(52 * word + 18), 8'(52 * word + 31), 8'(52 * word + 44)}) begin
        fail($sformatf("page buffer word %0d reads %08x after READ", word, value));
        break;
      end
    end

    u_flash.wel = 1;
    run(OP_STATUS, 0, 4'b0001, "STATUS");
    host_read(STATUS, status);
    if (status[15:8] !== 8'h02) fail($sformatf("flash status in 15..8 reads %02x, 02 expected", status[15:8]));
    u_flash.wel = 0;

    // CRC-32 of "123456789" is CBF43926, of nothing 0, and a read runs across the top
    for (int i = 0; i < 9; i++) u_flash.memory[24'h200000 + i] = 8'h31 + 8'(i);
    run(OP_CRC, 24'h200000, 4'b0001, "CRC", 9);
    host_read(CRC, value);
    if (value !== 32'hCBF43926) fail($sformatf("CRC of 123456789 reads %08x", value));
    run(OP_CRC, 24'h200000, 4'b0001, "CRC of 0 bytes", 0);
    host_read(CRC, value);
    if (value !== 32'h00000000) fail($sformatf("CRC of no bytes reads %08x", value));
    for (int i = 0; i < 4; i++) u_flash.memory[(32'hFFFFFE + i) & 32'hFFFFFF] = 8'h31 + 8'(i);
    run(OP_CRC, 24'hFFFFFE, 4'b0001, "CRC across the top", 4);
    host_read(CRC, value);
    if (value !== 32'h9BE3E0A3) fail($sformatf("CRC of 1234 across the top reads %08x", value));

    // PROGRAM and ERASE in order, and the bytes land where the buffer says
    fill_buffer(8'h40);
    run(OP_ERASE, 24'h050000, 4'b0001, "ERASE");
    run(OP_PROGRAM, 24'h050100, 4'b0001, "PROGRAM");
    for (int i = 0; i < 256; i++)
      if (u_flash.memory[24'h050100 + i] !== 8'(8'h40 + i)) begin
        fail($sformatf("byte %0d of the programmed page reads %02x", i, u_flash.memory[24'h050100 + i]));
        break;
      end
    if (u_flash.memory[24'h0500FF] !== 8'hFF || u_flash.memory[24'h050200] !== 8'hFF)
      fail("PROGRAM reached outside its page");
    frames = u_flash.programs;
    if (frames != 1) fail($sformatf("%0d page programs seen", frames));
  endtask

  // Golden range and the jump command block, with and without the unlock
  task automatic case_protect();
    logic [31:0] value, golden_sum, jump_sum;
    int started;

    golden_sum = block_sum(24'h400000, 24'h1000);
    jump_sum = block_sum(24'hFFFF00, 256);
    started = u_flash.programs_started + u_flash.erases_started;
    fill_buffer(8'h00);
    run(OP_PROGRAM, 24'h400000, 4'b0011, "PROGRAM at the golden slot's start");
    run(OP_PROGRAM, 24'h7FFF00, 4'b0011, "PROGRAM at the golden slot's last page");
    run(OP_ERASE, 24'h400000, 4'b0011, "ERASE of the golden slot's first block");
    run(OP_ERASE, 24'h7F0000, 4'b0011, "ERASE of the golden slot's last block");
    run(OP_PROGRAM, 24'hFFFF00, 4'b0011, "PROGRAM of the jump command");
    run(OP_PROGRAM, 24'hFF0000, 4'b0011, "PROGRAM in the jump command's block");
    run(OP_ERASE, 24'hFF0000, 4'b0011, "ERASE of the jump command's block");
    if (u_flash.programs_started + u_flash.erases_started != started)
      fail("a refused command reached the flash");

    // Just outside the ranges
    run(OP_PROGRAM, 24'h3FFF00, 4'b0001, "PROGRAM of the page below the golden slot");
    run(OP_PROGRAM, 24'h800000, 4'b0001, "PROGRAM of the page above the golden slot");
    run(OP_ERASE, 24'h3F0000, 4'b0001, "ERASE of the block below the golden slot");
    run(OP_ERASE, 24'hFE0000, 4'b0001, "ERASE of the block below the jump command's");
    if (block_sum(24'h400000, 24'h1000) !== golden_sum || block_sum(24'hFFFF00, 256) !== jump_sum)
      fail("the golden image or the jump command changed without the unlock");

    // The unlock arms exactly the next PROGRAM or ERASE, and a CRC does not use it up
    host_write(UNLOCK, KEY);
    host_read(UNLOCK, value);
    if (value[0] !== 1'b1) fail($sformatf("unlock reads %08x once armed", value));
    host_read(STATUS, value);
    if (value[16] !== 1'b1) fail($sformatf("status reads %08x with the unlock armed", value));
    run(OP_CRC, 24'h400000, 4'b0001, "CRC with the unlock armed", 16);
    run(OP_ERASE, 24'h400000, 4'b0001, "ERASE of the golden slot with the unlock");
    if (u_flash.memory[24'h400100] !== 8'hFF) fail("the unlocked ERASE did not erase");
    host_read(UNLOCK, value);
    if (value[0] !== 1'b0) fail("the unlock stays armed after its ERASE");
    run(OP_PROGRAM, 24'h400000, 4'b0011, "a second PROGRAM after one unlock");

    // A PROGRAM outside the ranges uses it up as well
    host_write(UNLOCK, KEY);
    run(OP_PROGRAM, 24'h000000, 4'b0001, "PROGRAM at 0 with the unlock armed");
    run(OP_PROGRAM, 24'h400000, 4'b0011, "PROGRAM of the golden slot after the unlock went to another");

    // Any other write disarms it, and so does a reset
    host_write(UNLOCK, KEY);
    host_write(UNLOCK, KEY ^ 32'h1);
    run(OP_ERASE, 24'hFF0000, 4'b0011, "ERASE of the jump command's block after a wrong key");
    host_write(UNLOCK, KEY);
    board_reset();
    host_read(UNLOCK, value);
    if (value[0] !== 1'b0) fail("a reset leaves the unlock armed");
    run(OP_ERASE, 24'hFF0000, 4'b0011, "ERASE of the jump command's block after a reset");
    if (block_sum(24'hFFFF00, 256) !== jump_sum) fail("the jump command changed without the unlock");

    // With the unlock the jump command's block can be written
    host_write(UNLOCK, KEY);
    run(OP_ERASE, 24'hFF0000, 4'b0001, "ERASE of the jump command's block with the unlock");
    host_write(UNLOCK, KEY);
    fill_buffer(8'h10);
    run(OP_PROGRAM, 24'hFFFF00, 4'b0001, "PROGRAM of the jump command with the unlock");
    if (u_flash.memory[24'hFFFF00] !== 8'h10) fail("the unlocked PROGRAM did not program");
  endtask

  // Rejections: while busy, ops 0 and 7, misaligned addresses
  task automatic case_busy();
    logic [31:0] value, status;
    int frames;

    fill_buffer(8'h20);
    start(OP_ERASE, 24'h060000);
    #2000;
    host_read(STATUS, status);
    if (!status[BUSY]) fail("not busy 2 us into an ERASE");
    host_write(COMMAND, OP_PROGRAM);
    host_read(STATUS, status);
    if (!status[REJECTED] || !status[BUSY]) fail($sformatf("a command while busy gives status %08x", status));
    host_write(BUFFER + 5, 32'hDEAD0000);
    host_read(BUFFER + 5, value);
    if (value !== {8'h34, 8'h35, 8'h36, 8'h37}) fail($sformatf("a buffer write while busy was taken (%08x)", value));
    finish(status);
    if (status[4:1] !== 4'b0101)
      fail($sformatf("ERASE with a rejected command behind it ends with %08x", status));
    if (u_flash.programs_started != 0) fail("the command written while busy reached the flash");

    frames = u_flash.erases_started + u_flash.programs_started + u_flash.reads + u_flash.ids;
    run(0, 24'h000000, 4'b0100, "op 0");
    run(7, 24'h000000, 4'b0100, "op 7");
    run(OP_PROGRAM, 24'h000080, 4'b0100, "PROGRAM at 0x000080");
    run(OP_PROGRAM, 24'h000001, 4'b0100, "PROGRAM at 0x000001");
    run(OP_ERASE, 24'h001000, 4'b0100, "ERASE at 0x001000");
    run(OP_ERASE, 24'h010100, 4'b0100, "ERASE at 0x010100");
    if (u_flash.erases_started + u_flash.programs_started + u_flash.reads + u_flash.ids != frames)
      fail("a rejected command reached the flash");

    // Write one to clear: busy is not cleared, the others are
    host_write(STATUS, 32'h1F);
    host_read(STATUS, status);
    if (status[4:0] !== 5'b00000) fail($sformatf("status %08x after clearing bits 4..1", status));
  endtask

  // A controller reset cuts an ERASE off from its poll. The next PROGRAM, READ and CRC must
  // each poll until the flash is done, which the model checks (a command while busy is an
  // error there).
  task automatic case_poll();
    logic [31:0] value, status;
    int op_order [3] = '{OP_PROGRAM, OP_READ, OP_CRC};

    fill_buffer(8'h60);
    foreach (op_order[k]) begin
      start(OP_ERASE, 24'h070000);
      while (u_flash.operation_name() != "erase") @(posedge sys_clk);
      #5000;
      board_reset();
      fill_buffer(8'h60);
      start(op_order[k], 24'h070000, 256);
      finish(status);
      if (status[4:1] !== 4'b0001) fail($sformatf("op %0d after the cut ERASE ends with %08x", op_order[k], status));
      if (u_flash.erases != k + 1) fail($sformatf("op %0d finished before the erase", op_order[k]));
      if (k == 0 && u_flash.memory[24'h070000] !== 8'h60) fail("the PROGRAM after the cut ERASE did not program");
    end
  endtask

  // WIP held: the PROGRAM gives up after 2^20 cycles
  task automatic case_timeout_program();
    logic [31:0] status;
    longint began;

    fill_buffer(8'h00);
    start(OP_PROGRAM, 24'h080000);
    while (u_flash.programs_started == 0) @(posedge sys_clk);
    began = cycle;
    u_flash.hold_busy(1);
    finish(status, 20.0e6);
    if (status[4:1] !== 4'b1000 && status[4:1] !== 4'b1001)
      fail($sformatf("PROGRAM with WIP held ends with %08x", status));
    if (cycle - began < (1 << 20) || cycle - began > (1 << 20) + 2000)
      fail($sformatf("PROGRAM timed out %0d cycles after the page program, 2^20 expected", cycle - began));
    u_flash.hold_busy(0);
    run(OP_STATUS, 0, 4'b0001, "STATUS after the time-out");
    $display("PROGRAM timed out %0d cycles after the page program", cycle - began);
  endtask

  // WIP held from before a PROGRAM: its first poll gives up after 2^29 cycles, the erase
  // limit, and never sends the write enable
  task automatic case_timeout_first_poll();
    logic [31:0] status;
    longint began;

    u_flash.hold_busy(1);
    start(OP_PROGRAM, 24'h090000);
    began = cycle;
    finish(status, 5.0e9, 1000.0);
    if (status[4:1] !== 4'b1001) fail($sformatf("PROGRAM behind a busy part ends with %08x", status));
    if (cycle - began < (1 << 29) || cycle - began > (1 << 29) + 2000)
      fail($sformatf("the first poll timed out %0d cycles after the command, 2^29 expected", cycle - began));
    if (u_flash.programs_started != 0) fail("the PROGRAM went ahead of a busy part");
    u_flash.hold_busy(0);
    $display("first poll timed out %0d cycles after the command", cycle - began);
  endtask

  // An update by the tool, with a fault planted in the operation it names
  string fault = "";
  string fault_on = "program";
  int    fault_count = 1;
  real   fault_into_ns = 1000.0;

  task automatic plant_fault();
    int base;
    base = fault_on == "program" ? u_flash.programs_started : u_flash.erases_started;
    while ((fault_on == "program" ? u_flash.programs_started : u_flash.erases_started) < base + fault_count)
      @(posedge sys_clk);
    #(fault_into_ns);
    $display("fault %s met %s at 0x%06x", fault, u_flash.operation_name(), u_flash.operation_address);
    case (fault)
      "reset": board_reset();
      "power": begin
        u_flash.power_loss();
        board_reset();
      end
      "corrupt": u_flash.corrupt_page(0);
      default: fail({"unknown fault ", fault});
    endcase
  endtask

  task automatic case_update();
    string pipe, dump;
    bit ended;
    if (!$value$plusargs("pipe=%s", pipe)) begin
      fail("no +pipe");
      return;
    end
    if ($value$plusargs("fault=%s", fault)) begin
      void'($value$plusargs("fault_on=%s", fault_on));
      void'($value$plusargs("fault_count=%d", fault_count));
      void'($value$plusargs("fault_into_ns=%f", fault_into_ns));
      fork
        plant_fault();
      join_none
    end
    serve_flash_pipe(pipe, ended);
    if (!ended) fail("the tool did not end its requests");
    $display("%0d requests served, %0d pages programmed, %0d blocks erased", flash_pipe_requests,
             u_flash.programs, u_flash.erases);
    if ($value$plusargs("flash_dump=%s", dump)) u_flash.dump(dump);
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    #100;
    board_rst = 1'b0;
    #100;
    case (case_name)
      "ops": case_ops();
      "protect": case_protect();
      "busy": case_busy();
      "poll": case_poll();
      "timeout_program": case_timeout_program();
      "timeout_first_poll": case_timeout_first_poll();
      "update": case_update();
      default: fail({"unknown case ", case_name});
    endcase
    if (errors == 0 && u_flash.errors == 0) $display("PASS flash %s", case_name);
    else $display("FAIL flash %s: %0d errors, %0d in the flash model", case_name, errors, u_flash.errors);
    $finish;
  end

  initial begin
    real limit_ns;
    limit_ns = 200.0e6;
    void'($value$plusargs("limit_ns=%f", limit_ns));
    #(limit_ns);
    fail("time limit");
    $display("FAIL flash %s: time limit", case_name);
    $finish;
  end
endmodule
