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
    while (busy) #(HALF_PERIOD_NS);
    busy = 1;
    cs_n = 1'b0;
    shift(56, {8'h00, 8'h02, address, data}, ignored);
    mosi = 1'b0;
    #(HALF_PERIOD_NS);
    cs_n = 1'b1;
    #(2 * HALF_PERIOD_NS);
    transfers++;
    busy = 0;
  endtask

  task automatic read(input logic [15:0] address, output logic [31:0] data);
    logic [63:0] bits;
    while (busy) #(HALF_PERIOD_NS);
    busy = 1;
    cs_n = 1'b0;
    shift(64, {8'h03, address, 8'h00, 32'h0}, bits);
    data = bits[31:0];
    if ($isunknown(data)) begin
      errors++;
      $display("ERROR: spi: %0t: unknown read data from %04x", $realtime, address);
    end
    mosi = 1'b0;
    #(HALF_PERIOD_NS);
    cs_n = 1'b1;
    #(2 * HALF_PERIOD_NS);
    transfers++;
    busy = 0;
  endtask

endmodule
