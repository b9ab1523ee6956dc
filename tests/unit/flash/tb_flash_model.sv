// The flash model alone: its commands, and each of its SPI checks seen to fail
`timescale 1ns/1ps

module tb_flash_model;
  logic sck = 1'b0, cs_n = 1'b1, mosi = 1'b0;
  tri1  miso;

  spi_flash_model #(.PROGRAM_NS(2000.0), .ERASE_NS(10000.0)) u_flash (
    .sck(sck), .cs_n(cs_n), .mosi(mosi), .miso(miso), .wp_n(1'b1), .hold_n(1'b1));

  int errors = 0;
  string case_name = "good";

  task automatic fail(input string what);
    errors++;
    $display("FAIL %.0f ns: %s", $realtime, what);
  endtask

  // SPI driver, mode 0, 16 ns half period
  real half_ns = 16.0;
  real deselect_ns = 60.0;

  task automatic select();
    #(deselect_ns);
    cs_n = 1'b0;
    #(half_ns);
  endtask

  task automatic deselect();
    #(half_ns);
    cs_n = 1'b1;
  endtask

  task automatic shift(input logic [7:0] out_byte, output logic [7:0] in_byte);
    for (int i = 7; i >= 0; i--) begin
      mosi = out_byte[i];
      #(half_ns);
      sck = 1'b1;
      in_byte[i] = miso;
      #(half_ns);
      sck = 1'b0;
    end
  endtask

  task automatic send(input logic [7:0] out_byte);
    logic [7:0] unused;
    shift(out_byte, unused);
  endtask

  task automatic command(input logic [7:0] op);
    select();
    send(op);
    deselect();
  endtask

  task automatic send_address(input logic [7:0] op, input logic [23:0] address);
    send(op);
    send(address[23:16]);
    send(address[15:8]);
    send(address[7:0]);
  endtask

  task automatic status(output logic [7:0] value);
    select();
    send(8'h05);
    shift(8'h00, value);
    deselect();
  endtask

  task automatic wait_ready(input real limit_ns);
    logic [7:0] value;
    real start;
    start = $realtime;
    do begin
      status(value);
      if ($realtime - start > limit_ns) begin
        fail("WIP stays set");
        return;
      end
    end while (value[0]);
  endtask

  task automatic read(input logic [23:0] address, input int count, output logic [7:0] data [$]);
    logic [7:0] value;
    data = {};
    select();
    send_address(8'h03, address);
    repeat (count) begin
      shift(8'h00, value);
      data.push_back(value);
    end
    deselect();
  endtask

  task automatic program_page(input logic [23:0] address, input logic [7:0] data [$]);
    command(8'h06);
    select();
    send_address(8'h02, address);
    foreach (data[i]) send(data[i]);
    deselect();
  endtask

  function automatic logic [7:0] pattern(input int index);
    return 8'(index * 7 + 3);
  endfunction

  task automatic good();
    logic [7:0] value, id [3], data [$], bytes [$];

    // JEDEC ID and status after power-up
    select();
    send(8'h9F);
    for (int i = 0; i < 3; i++) shift(8'h00, id[i]);
    deselect();
    if ({id[0], id[1], id[2]} !== 24'hEF4018) fail($sformatf("JEDEC ID %02x%02x%02x", id[0], id[1], id[2]));
    status(value);
    if (value !== 8'h00) fail($sformatf("status %02x after power-up", value));

    // Write enable and disable
    command(8'h06);
    status(value);
    if (value !== 8'h02) fail($sformatf("status %02x after write enable", value));
    command(8'h04);
    status(value);
    if (value !== 8'h00) fail($sformatf("status %02x after write disable", value));

    // Page program: busy, then the page, write enable cleared
    bytes = {};
    for (int i = 0; i < 256; i++) bytes.push_back(pattern(i));
    program_page(24'h000100, bytes);
    status(value);
    if (value !== 8'h03) fail($sformatf("status %02x while programming", value));
    wait_ready(5000.0);
    status(value);
    if (value !== 8'h00) fail($sformatf("status %02x after the program", value));
    read(24'h0000FF, 258, data);
    if (data[0] !== 8'hFF || data[257] !== 8'hFF) fail("program reached outside its page");
    for (int i = 0; i < 256; i++)
      if (data[i + 1] !== pattern(i)) begin
        fail($sformatf("byte %0d of the page reads %02x", i, data[i + 1]));
        break;
      end

    // Only ones become zeros
    bytes = {8'h0F};
    program_page(24'h000100, bytes);
    wait_ready(5000.0);
    read(24'h000100, 2, data);
    if (data[0] !== (pattern(0) & 8'h0F) || data[1] !== pattern(1))
      fail($sformatf("programming 0F over %02x gives %02x", pattern(0), data[0]));

    // Address wraps in the page, and of 300 bytes the last 256 are kept
    bytes = {};
    for (int i = 0; i < 300; i++) bytes.push_back(8'(i));
    program_page(24'h000280, bytes);
    wait_ready(5000.0);
    read(24'h000200, 256, data);
    for (int i = 0; i < 256; i++) begin
      int sent;
      sent = (i - 8'h80 + 256) % 256;
      sent = sent < 44 ? sent + 256 : sent;
      if (data[i] !== 8'(sent)) begin
        fail($sformatf("wrapped page byte %0d reads %02x, expected %02x", i, data[i], 8'(sent)));
        break;
      end
    end

    // A program cut inside a byte, and one without data, do nothing
    command(8'h06);
    select();
    send_address(8'h02, 24'h000300);
    send(8'h00);
    for (int i = 0; i < 3; i++) begin
      mosi = 1'b0;
      #(half_ns);
      sck = 1'b1;
      #(half_ns);
      sck = 1'b0;
    end
    deselect();
    status(value);
    if (value[0]) fail("a program cut inside a byte started");
    select();
    send_address(8'h02, 24'h000300);
    deselect();
    status(value);
    if (value[0]) fail("a program without data started");
    command(8'h04);
    read(24'h000300, 1, data);
    if (data[0] !== 8'hFF) fail("a cut program changed the flash");

    // Block erase
    command(8'h06);
    select();
    send_address(8'hD8, 24'h00ABCD);
    deselect();
    status(value);
    if (value !== 8'h03) fail($sformatf("status %02x while erasing", value));
    wait_ready(20000.0);
    read(24'h000100, 4, data);
    if (data[0] !== 8'hFF || data[3] !== 8'hFF) fail("the block was not erased");

    // Read wraps at the top of the array
    bytes = {8'h11};
    program_page(24'h000000, bytes);
    wait_ready(5000.0);
    bytes = {8'hA5};
    program_page(24'hFFFFFF, bytes);
    wait_ready(5000.0);
    read(24'hFFFFFF, 2, data);
    if (data[0] !== 8'hA5 || data[1] !== 8'h11) fail($sformatf("read across the top gives %02x %02x", data[0], data[1]));

    // Power lost half way through a page program: the first half of the page
    bytes = {};
    for (int i = 0; i < 256; i++) bytes.push_back(8'h00);
    program_page(24'h020000, bytes);
    #1000;
    u_flash.power_loss();
    status(value);
    if (value !== 8'h00) fail($sformatf("status %02x after the power loss", value));
    read(24'h020000, 256, data);
    if (data[0] !== 8'h00 || data[255] !== 8'hFF) fail("power loss did not leave a partial page");

    // A corrupted program leaves one bit set
    u_flash.corrupt_page(0);
    bytes = {8'hF0, 8'h00};
    program_page(24'h030000, bytes);
    wait_ready(5000.0);
    read(24'h030000, 2, data);
    if (data[0] !== 8'hF1 || data[1] !== 8'h00) fail($sformatf("corrupted program reads %02x %02x", data[0], data[1]));
  endtask

  // Each bad case must end in the model's own error
  task automatic bad(input string name);
    logic [7:0] value, bytes [$];
    case (name)
      "cs_high": begin
        deselect_ns = 30.0;
        command(8'h06);
        command(8'h04);
      end
      "busy": begin
        bytes = {8'h00};
        program_page(24'h000000, bytes);
        command(8'h06);
      end
      "no_wel": begin
        select();
        send_address(8'h02, 24'h000000);
        send(8'h00);
        deselect();
      end
      "mode3": begin
        sck = 1'b1;
        #50;
        cs_n = 1'b0;
        #20;
        sck = 1'b0;
        #20;
        send(8'h05);
        deselect();
      end
      "fast": begin
        half_ns = 8.0;
        status(value);
      end
      "setup": begin
        select();
        for (int i = 7; i >= 0; i--) begin
          #(half_ns);
          mosi = i[0];
          sck = 1'b1;
          #(half_ns);
          sck = 1'b0;
        end
        deselect();
      end
      default: fail({"unknown case ", name});
    endcase
    #1000;
  endtask

  initial begin
    void'($value$plusargs("case=%s", case_name));
    #100;
    if (case_name == "good") good();
    else bad(case_name);
    if (errors == 0 && u_flash.errors == 0) $display("PASS flash model %s", case_name);
    else $display("FAIL flash model %s: %0d errors, %0d in the model", case_name, errors, u_flash.errors);
    $finish;
  end
endmodule
