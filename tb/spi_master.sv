// SPI master for the register port, mode 0
module spi_master #(
  parameter real HALF_PERIOD_NS = 40.0
) (
  output logic sck,
  output logic cs_n,
  output logic mosi,
  input  logic miso
);

  int  errors = 0;
  int  transfers = 0;
  bit  busy = 0;
  real released = -1000.0;

  // A transfer returns as soon as spi_cs_n rises, so the next one can follow a reset at once
  task automatic select();
    while (busy) #(HALF_PERIOD_NS);
    busy = 1;
    if ($realtime - released < 2 * HALF_PERIOD_NS) #(2 * HALF_PERIOD_NS - ($realtime - released));
    cs_n = 1'b0;
  endtask

  task automatic release_bus();
    mosi = 1'b0;
    #(HALF_PERIOD_NS);
    cs_n = 1'b1;
    released = $realtime;
    transfers++;
    busy = 0;
  endtask

  initial begin
    sck = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
  end

  task automatic shift(input int count, input logic [63:0] out_bits, output logic [63:0] in_bits);
    in_bits = '0;
    for (int i = count - 1; i >= 0; i--) begin
      mosi = out_bits[i];
      #(HALF_PERIOD_NS);
      sck = 1'b1;
      in_bits = {in_bits[62:0], miso};
      #(HALF_PERIOD_NS);
      sck = 1'b0;
    end
  endtask

  task automatic write(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] ignored;
    select();
    shift(56, {8'h00, 8'h02, address, data}, ignored);
    release_bus();
  endtask

  // A write split before its last rising SCK edge, which the port samples in sys_clk and
  // acts on at once, so the testbench can land a write within a few cycles of an event. SPI
  // is static, so the pause between the two halves is legal.
  task automatic write_begin(input logic [15:0] address, input logic [31:0] data);
    logic [63:0] ignored;
    select();
    shift(55, {9'h000, 8'h02, address, data[31:1]}, ignored);
    mosi = data[0];
    #(HALF_PERIOD_NS);
  endtask

  task automatic write_end();
    sck = 1'b1;
    #(HALF_PERIOD_NS);
    sck = 1'b0;
    release_bus();
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits;
    select();
    shift(64, {8'h03, address, 8'h00, 32'h0}, bits);
    data = bits[31:0];
    if ($isunknown(data)) begin
      errors++;
      $display("ERROR: spi: %0t: unknown read data from %04x", $realtime, address);
    end
    release_bus();
  endtask

endmodule
