// The queue-delay crossing FIFO alone, written like tm_stats_delay writes it
module ooc_delay_fifo (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        sample_in,
  input  logic [43:0] sample_word,

  input  logic        sched_clk,
  input  logic        sched_rst,
  output logic        delay_valid,
  input  logic        delay_ready,
  output logic [43:0] delay_word
);
  logic        sample_valid;
  logic [43:0] sample_data;

  always_ff @(posedge sys_clk) begin
    sample_valid <= !sys_rst && sample_in;
    sample_data  <= sample_word;
  end

  tm_async_fifo #(.WIDTH(44), .ADDR_BITS(4)) u_delays (
    .wr_clk   (sys_clk),
    .wr_rst   (sys_rst),
    .wr_clear (1'b0),
    .wr_valid (sample_valid),
    .wr_ready (),
    .wr_data  (sample_data),
    .wr_level (),
    .rd_clk   (sched_clk),
    .rd_rst   (sched_rst),
    .rd_clear (1'b0),
    .rd_valid (delay_valid),
    .rd_ready (delay_ready),
    .rd_data  (delay_word),
    .rd_level ()
  );
endmodule
