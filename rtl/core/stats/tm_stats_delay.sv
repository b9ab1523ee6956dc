// Queue delay of every packet that leaves the buffer. We watch the read stream in sys_clk,
// keep a microsecond count that matches the buffer manager's stamp cycle for cycle, and take
// the difference to the arrival time in word 1 of each packet. The flow comes one word later,
// so the delay is held per channel, and {flow, delay} crosses to sched_clk in a small FIFO.
module tm_stats_delay
  import tm_pkg::*;
(
  input  logic                    sys_clk,
  input  logic                    sys_rst,
  input  logic                    rd_valid,
  input  logic [CHANNEL_BITS-1:0] rd_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  read_word_t              rd_word,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                    sched_clk,
  input  logic                    sched_rst,
  output logic                    delay_valid,
  input  logic                    delay_ready,
  output logic [FLOW_BITS-1:0]    delay_flow,
  output logic [31:0]             delay_us
);
  localparam int CHANNEL_INDEX_BITS = $clog2(NUM_CHANNELS);

  // Microsecond time
  // Same reset, clock and divider as the stamp in tm_buffer, so both counts are equal in every
  // cycle and a delay is exact up to the whole microseconds it straddles.
  logic [6:0]  prescale;
  logic [31:0] now_us;

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      prescale <= '0;
      now_us   <= '0;
    end else if (prescale == 7'd124) begin
      prescale <= '0;
      now_us   <= now_us + 1'b1;
    end else begin
      prescale <= prescale + 1'b1;
    end
  end

  // Read stream, registered once more
  logic                          word_valid, word_first;
  logic [CHANNEL_INDEX_BITS-1:0] word_channel;
  logic [31:0]                   word_data;

  always_ff @(posedge sys_clk) begin
    word_valid   <= !sys_rst && rd_valid && 32'(rd_channel) < NUM_CHANNELS;
    word_first   <= rd_word.first;
    word_channel <= rd_channel[CHANNEL_INDEX_BITS-1:0];
    word_data    <= rd_word.data;
  end

  // Word position per channel
  // Packets of different channels may interleave word by word, so each channel remembers
  // whether its next word is the arrival time or the flow, and holds the delay in between.
  logic [NUM_CHANNELS-1:0] expect_arrival, expect_flow;
  logic [31:0]             held [NUM_CHANNELS];
  logic                    sample_valid;
  logic [FLOW_BITS-1:0]    sample_flow;
  logic [31:0]             sample_us;

  always_ff @(posedge sys_clk) begin
    if (word_valid && expect_arrival[word_channel])
      held[word_channel] <= now_us - word_data;
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      expect_arrival <= '0;
      expect_flow    <= '0;
      sample_valid   <= 1'b0;
    end else begin
      sample_valid <= word_valid && expect_flow[word_channel];
      if (word_valid) begin
        expect_arrival[word_channel] <= word_first;
        expect_flow[word_channel]    <= expect_arrival[word_channel];
      end
    end
    sample_flow <= word_data[27:16];
    sample_us   <= held[word_channel];
  end

  // Crossing into sched_clk
  // The read stream has no ready. The statistics unit drains this FIFO several times faster
  // than packets can come, so a sample is lost only while either side is in reset.
  tm_async_fifo #(.WIDTH(FLOW_BITS + 32), .ADDR_BITS(4)) u_delays (
    .wr_clk   (sys_clk),
    .wr_rst   (sys_rst),
    .wr_clear (1'b0),
    .wr_valid (sample_valid),
    .wr_ready (),
    .wr_data  ({sample_flow, sample_us}),
    .wr_level (),
    .rd_clk   (sched_clk),
    .rd_rst   (sched_rst),
    .rd_clear (1'b0),
    .rd_valid (delay_valid),
    .rd_ready (delay_ready),
    .rd_data  ({delay_flow, delay_us}),
    .rd_level ()
  );
endmodule
