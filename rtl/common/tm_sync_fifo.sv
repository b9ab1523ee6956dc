// Single-clock FIFO, first-word-fall-through, storage in LUT RAM
module tm_sync_fifo #(
  parameter int WIDTH     = 32,
  parameter int ADDR_BITS = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               wr_valid,
  output logic               wr_ready,
  input  logic [WIDTH-1:0]   wr_data,
  output logic               rd_valid,
  input  logic               rd_ready,
  output logic [WIDTH-1:0]   rd_data,
  output logic [ADDR_BITS:0] level
);
  localparam int DEPTH = 1 << ADDR_BITS;

  logic [WIDTH-1:0]   mem [DEPTH];
  logic [ADDR_BITS:0] wr_ptr, rd_ptr;
  logic               running;

  assign level    = wr_ptr - rd_ptr;
  assign wr_ready = running && (level != DEPTH[ADDR_BITS:0]);
  assign rd_valid = running && (level != '0);
  assign rd_data  = mem[rd_ptr[ADDR_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (wr_valid && wr_ready) mem[wr_ptr[ADDR_BITS-1:0]] <= wr_data;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr  <= '0;
      rd_ptr  <= '0;
      running <= 1'b0;
    end else begin
      running <= 1'b1;
      if (wr_valid && wr_ready) wr_ptr <= wr_ptr + 1'b1;
      if (rd_valid && rd_ready) rd_ptr <= rd_ptr + 1'b1;
    end
  end
endmodule
