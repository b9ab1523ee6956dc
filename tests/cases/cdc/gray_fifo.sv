// Event FIFO between two clocks, read into a register
module gray_fifo (
  input  logic        clk_a,
  input  logic        rst_a,
  input  logic        clk_b,
  input  logic        rst_b,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  output logic        wr_ready,
  output logic        rd_seen,
  output logic [15:0] rd_copy
);
  logic [15:0] wr_data_a, rd_data;
  logic        wr_valid_a, rd_valid;

  always_ff @(posedge clk_a) begin
    wr_valid_a <= wr_valid;
    wr_data_a  <= wr_data;
  end

  tm_async_fifo #(.WIDTH(16), .ADDR_BITS(3)) u_fifo (
    .wr_clk(clk_a), .wr_rst(rst_a), .wr_clear(1'b0), .wr_valid(wr_valid_a), .wr_ready(wr_ready),
    .wr_data(wr_data_a), .wr_level(),
    .rd_clk(clk_b), .rd_rst(rst_b), .rd_clear(1'b0), .rd_valid(rd_valid), .rd_ready(1'b1),
    .rd_data(rd_data), .rd_level()
  );

  always_ff @(posedge clk_b) begin
    rd_seen <= rd_valid;
    if (rd_valid) rd_copy <= rd_data;
  end
endmodule
