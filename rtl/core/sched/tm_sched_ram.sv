// Simple dual-port RAM whose read returns a write to the same address in the same cycle
module tm_sched_ram #(
  parameter int WIDTH = 36,
  parameter int DEPTH = 512,
  parameter int ADDR_BITS = $clog2(DEPTH),
  parameter bit OUTPUT_REG = 1'b0
) (
  input  logic                 clk,
  input  logic                 wr_en,
  input  logic [ADDR_BITS-1:0] wr_addr,
  input  logic [WIDTH-1:0]     wr_data,
  input  logic [ADDR_BITS-1:0] rd_addr,
  output logic [WIDTH-1:0]     rd_data
);
  logic [WIDTH-1:0] stored;
  logic             bypass;
  logic [WIDTH-1:0] bypass_data;

  tm_sdpram #(
    .WIDTH     (WIDTH),
    .DEPTH     (DEPTH),
    .ADDR_BITS (ADDR_BITS)
  ) memory (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .rd_en   (1'b1),
    .rd_addr (rd_addr),
    .rd_data (stored)
  );

  always_ff @(posedge clk) begin
    bypass      <= wr_en && wr_addr == rd_addr;
    bypass_data <= wr_data;
  end

  // With OUTPUT_REG the data arrives a cycle later. A write in the cycle after the read is
  // not returned, so the user must patch it.
  if (OUTPUT_REG) begin : registered
    logic [WIDTH-1:0] held;
    logic             held_bypass;
    logic [WIDTH-1:0] held_bypass_data;

    always_ff @(posedge clk) begin
      held             <= stored;
      held_bypass      <= bypass;
      held_bypass_data <= bypass_data;
    end

    assign rd_data = held_bypass ? held_bypass_data : held;
  end else begin : direct
    assign rd_data = bypass ? bypass_data : stored;
  end
endmodule
