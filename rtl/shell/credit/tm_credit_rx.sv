// Credit receiver. We shift the two SDR lanes into a 72-bit window on the forwarded
// credit_clk and take a message wherever the window starts with the sync word and its
// CRC-16 matches, then hold off for the rest of that message. Good messages cross to
// sched_clk in a small FIFO. A watchdog in sched_clk watches a toggle flop in credit_clk.
module tm_credit_rx
  import tm_pkg::*;
#(
  parameter int LOST_CYCLES   = 90,
  parameter int STABLE_CYCLES = 1024
) (
  input  logic        credit_clk,
  input  logic        credit_rst,
  input  logic [1:0]  credit_lane,

  input  logic        sched_clk,
  input  logic        sched_rst,
  output logic        credit_valid,
  output credit_msg_t credit_data,
  output logic        credit_clock_ok,

  output logic [15:0] good_count,
  output logic [15:0] bad_count
);
  localparam int MSG_CYCLES = CREDIT_MSG_BITS / 2;

  function automatic logic [15:0] crc16(input logic [39:0] data);
    logic [15:0] c;
    c = 16'hFFFF;
    for (int i = 39; i >= 0; i--) c = (c[15] ^ data[i]) ? ((c << 1) ^ 16'h1021) : (c << 1);
    return c;
  endfunction

  // Capture and framing
  logic [1:0]                 lane_q;
  logic [CREDIT_MSG_BITS-1:0] window;
  logic [5:0]                 holdoff;
  logic                       sync_hit, crc_hit, take, reject;
  logic [15:0]                good_bin, bad_bin;

  always_ff @(posedge credit_clk) begin
    lane_q <= credit_lane;
    window <= {window[CREDIT_MSG_BITS-3:0], lane_q[0], lane_q[1]};
  end

  assign sync_hit = window[71:56] == CREDIT_SYNC && holdoff == '0;
  assign crc_hit  = crc16(window[55:16]) == window[15:0];
  assign take     = sync_hit && crc_hit;
  assign reject   = sync_hit && !crc_hit;

  always_ff @(posedge credit_clk) begin
    if (credit_rst) begin
      holdoff    <= '0;
      good_bin   <= '0;
      bad_bin    <= '0;
      good_count <= '0;
      bad_count  <= '0;
    end else begin
      if (take)               holdoff <= 6'(MSG_CYCLES - 1);
      else if (holdoff != '0) holdoff <= holdoff - 1'b1;
      if (take)   good_bin <= good_bin + 1'b1;
      if (reject) bad_bin  <= bad_bin + 1'b1;
      good_count <= good_bin ^ (good_bin >> 1);
      bad_count  <= bad_bin ^ (bad_bin >> 1);
    end
  end

  // Crossing to sched_clk
  logic        msg_valid;
  credit_msg_t msg_data;

  tm_async_fifo #(.WIDTH($bits(credit_msg_t)), .ADDR_BITS(3)) u_cross (
    .wr_clk   (credit_clk),
    .wr_rst   (credit_rst),
    .wr_clear (1'b0),
    .wr_valid (take),
    .wr_ready (),
    .wr_data  (window[55:16]),
    .wr_level (),
    .rd_clk   (sched_clk),
    .rd_rst   (sched_rst),
    .rd_clear (1'b0),
    .rd_valid (msg_valid),
    .rd_ready (1'b1),
    .rd_data  (msg_data),
    .rd_level ()
  );

  always_ff @(posedge sched_clk) begin
    if (sched_rst) credit_valid <= 1'b0;
    else           credit_valid <= msg_valid;
    if (msg_valid) credit_data <= msg_data;
  end

  // Watchdog
  logic        toggle, toggle_seen, toggle_last;
  logic [6:0]  quiet;
  logic [10:0] stable;

  always_ff @(posedge credit_clk) begin
    if (credit_rst) toggle <= 1'b0;
    else            toggle <= !toggle;
  end

  tm_sync_bit #(.STAGES(3)) u_toggle (.clk(sched_clk), .rst(sched_rst), .in(toggle), .out(toggle_seen));

  // A 62.5 MHz toggle seen at 90 MHz changes every one or two cycles, so a gap of more
  // than three cycles already breaks the stable run.
  always_ff @(posedge sched_clk) begin
    if (sched_rst) begin
      toggle_last     <= 1'b0;
      quiet           <= '0;
      stable          <= '0;
      credit_clock_ok <= 1'b0;
    end else begin
      toggle_last <= toggle_seen;
      if (toggle_seen != toggle_last)  quiet <= '0;
      else if (quiet != 7'h7F)         quiet <= quiet + 1'b1;

      if (credit_clock_ok) begin
        stable <= '0;
        if (quiet >= 7'(LOST_CYCLES)) credit_clock_ok <= 1'b0;
      end else if (quiet > 7'd3) begin
        stable <= '0;
      end else if (stable == 11'(STABLE_CYCLES - 1)) begin
        credit_clock_ok <= 1'b1;
      end else begin
        stable <= stable + 1'b1;
      end
    end
  end
endmodule
