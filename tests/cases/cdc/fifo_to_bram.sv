// FIFO read data used straight away as a block RAM read address
module fifo_to_bram #(
  parameter bit QUALIFIED = 1'b1
) (
  input  logic        clk_a,
  input  logic        rst_a,
  input  logic        clk_b,
  input  logic        rst_b,
  input  logic        wr_valid,
  input  logic [15:0] wr_data,
  input  logic        take,
  input  logic        fill,
  input  logic [8:0]  fill_addr,
  output logic        wr_ready,
  output logic [35:0] table_word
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

  tm_sdpram #(.WIDTH(36), .DEPTH(512)) u_table (
    .clk(clk_b), .wr_en(fill), .wr_addr(fill_addr), .wr_data({27'd0, fill_addr}),
    .rd_en(QUALIFIED ? rd_valid : take), .rd_addr(rd_data[8:0]), .rd_data(table_word)
  );
endmodule
