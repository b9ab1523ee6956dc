// Egress side of the core. The channel pipeline in sched_clk asks tm_sched for picks and
// sends the dispatches to the shell, whose read data lands in one framer FIFO per channel
// in sys_clk. The link multiplexer drains those FIFOs in egress_clk and reports each packet
// that leaves back to the pipeline. Any reset of sys, sched or egress, and every EV_CLEAR,
// runs a flush that empties the FIFOs and sends every channel through a credit resync.
module tm_egress
  import tm_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,

  input  logic                    sreg_req,
  input  logic                    sreg_write,
  input  logic [15:0]             sreg_addr,
  input  logic [31:0]             sreg_wdata,
  output logic                    sreg_ack,
  output logic [31:0]             sreg_rdata,

  output logic                    pick_req_valid,
  input  logic                    pick_req_ready,
  output logic [CHANNEL_BITS-1:0] pick_req_channel,
  input  logic                    pick_resp_valid,
  input  logic [CHANNEL_BITS-1:0] pick_resp_channel,
  input  logic                    pick_resp_found,
  input  logic [FLOW_BITS-1:0]    pick_resp_flow,
  input  logic [LEN_BITS-1:0]     pick_resp_len,
  input  logic [15:0]             pick_resp_seq,
  input  logic                    picks_outstanding,
  input  logic                    ev_clear_seen,

  input  logic                    credit_valid,
  input  credit_msg_t             credit_data,
  input  logic                    credit_clock_ok,

  output logic                    disp_valid,
  input  logic                    disp_ready,
  output dispatch_t               disp_data,
  output logic                    flush_busy,

  input  logic                    sys_clk,
  input  logic                    sys_rst,
  input  logic                    rd_valid,
  input  logic [CHANNEL_BITS-1:0] rd_channel,
  input  read_word_t              rd_word,
  input  logic                    reads_idle,

  input  logic                    egress_clk,
  input  logic                    egress_rst,
  output logic [23:0]             link_word
);
  logic clear_req;

  // Domain signals seen in sched_clk
  logic sys_hold, egress_hold, reads_idle_seen, sys_ack, egress_ack, overflow_seen;
  logic sys_clear, egress_clear, egress_acked, overflow_sticky;

  tm_sync_bit u_sys_hold    (.clk(clk), .rst(rst), .in(sys_rst),         .out(sys_hold));
  tm_sync_bit u_egress_hold (.clk(clk), .rst(rst), .in(egress_rst),      .out(egress_hold));
  tm_sync_bit u_reads_idle  (.clk(clk), .rst(rst), .in(reads_idle),      .out(reads_idle_seen));
  tm_sync_bit u_sys_ack     (.clk(clk), .rst(rst), .in(sys_clear),       .out(sys_ack));
  tm_sync_bit u_egress_ack  (.clk(clk), .rst(rst), .in(egress_acked),    .out(egress_ack));
  tm_sync_bit u_overflow    (.clk(clk), .rst(rst), .in(overflow_sticky), .out(overflow_seen));

  // Flush and channel pipeline
  logic       stop, sweep_start, sweep_init, sweep_busy, requests_idle;
  logic [7:0] flush_count;

  tm_flush_ctrl u_flush (
    .clk               (clk),
    .rst               (rst),
    .clear_seen        (ev_clear_seen),
    .sys_hold          (sys_hold),
    .egress_hold       (egress_hold),
    .reads_idle        (reads_idle_seen),
    .requests_idle     (requests_idle),
    .picks_outstanding (picks_outstanding),
    .sys_ack           (sys_ack),
    .egress_ack        (egress_ack),
    .sweep_busy        (sweep_busy),
    .stop              (stop),
    .clear_req         (clear_req),
    .sweep_start       (sweep_start),
    .sweep_init        (sweep_init),
    .flush_count       (flush_count)
  );

  assign flush_busy = stop;

  logic                    depart_valid, fifo_depart_valid;
  logic [CHANNEL_BITS-1:0] depart_channel, fifo_depart_channel;
  logic [9:0]              depart_words, fifo_depart_words;

  tm_channel_pipe u_pipe (
    .clk               (clk),
    .rst               (rst),
    .sreg_req          (sreg_req),
    .sreg_write        (sreg_write),
    .sreg_addr         (sreg_addr),
    .sreg_wdata        (sreg_wdata),
    .sreg_ack          (sreg_ack),
    .sreg_rdata        (sreg_rdata),
    .pick_req_valid    (pick_req_valid),
    .pick_req_ready    (pick_req_ready),
    .pick_req_channel  (pick_req_channel),
    .pick_resp_valid   (pick_resp_valid),
    .pick_resp_channel (pick_resp_channel),
    .pick_resp_found   (pick_resp_found),
    .pick_resp_flow    (pick_resp_flow),
    .pick_resp_len     (pick_resp_len),
    .pick_resp_seq     (pick_resp_seq),
    .credit_valid      (credit_valid),
    .credit_data       (credit_data),
    .credit_clock_ok   (credit_clock_ok),
    .depart_valid      (depart_valid),
    .depart_channel    (depart_channel),
    .depart_words      (depart_words),
    .disp_valid        (disp_valid),
    .disp_ready        (disp_ready),
    .disp_data         (disp_data),
    .stop              (stop),
    .sweep_start       (sweep_start),
    .sweep_init        (sweep_init),
    .sweep_busy        (sweep_busy),
    .requests_idle     (requests_idle),
    .clear_done        (ev_clear_seen),
    .global_status     ({4'd0, reads_idle_seen, overflow_seen, credit_clock_ok, stop, flush_count})
  );

  // Write side fence in sys_clk
  logic sys_wait, sys_clear_last, egress_rst_at_sys, sys_fence_level, sys_fence;

  tm_sync_bit u_clear_at_sys  (.clk(sys_clk), .rst(sys_rst), .in(clear_req),  .out(sys_clear));
  tm_sync_bit u_egress_at_sys (.clk(sys_clk), .rst(1'b0),    .in(egress_rst), .out(egress_rst_at_sys));

  // A side that was reset, or saw the other side reset, keeps its FIFO pointers at zero
  // until the next flush has cleared both sides, so no stale pointer is ever trusted.
  always_ff @(posedge sys_clk) begin
    if (sys_rst || egress_rst_at_sys) sys_wait <= 1'b1;
    else if (sys_clear_last && !sys_clear) sys_wait <= 1'b0;
    sys_clear_last  <= sys_clear;
    sys_fence_level <= sys_rst || sys_clear || sys_wait;
  end

  tm_reset_sync #(.STAGES(2)) u_sys_fence (
    .clk     (sys_clk),
    .rst_in  (egress_rst || sys_fence_level),
    .rst_out (sys_fence)
  );

  // Read side in egress_clk. The multiplexer is held while a clear or a sys_clk reset is
  // pending and the FIFO read pointers are fenced only once it has finished its packet.
  logic egress_wait, egress_clear_last, sys_rst_at_egress, egress_hold_level, egress_fence_level;
  logic egress_fence, mux_fence, mux_idle;

  tm_sync_bit u_clear_at_egress (.clk(egress_clk), .rst(egress_rst), .in(clear_req), .out(egress_clear));
  tm_sync_bit u_sys_at_egress   (.clk(egress_clk), .rst(1'b0),       .in(sys_rst),   .out(sys_rst_at_egress));

  always_ff @(posedge egress_clk) begin
    if (egress_rst || sys_rst_at_egress) egress_wait <= 1'b1;
    else if (egress_clear_last && !egress_clear) egress_wait <= 1'b0;
    egress_clear_last  <= egress_clear;
    egress_hold_level  <= egress_clear || egress_wait || sys_rst_at_egress;
    egress_fence_level <= egress_rst || (egress_hold_level && mux_idle);
  end

  tm_reset_sync #(.STAGES(2)) u_egress_fence (
    .clk     (egress_clk),
    .rst_in  (egress_fence_level),
    .rst_out (egress_fence)
  );

  tm_reset_sync #(.STAGES(2)) u_mux_fence (
    .clk     (egress_clk),
    .rst_in  (egress_rst),
    .rst_out (mux_fence)
  );

  // The ack tells the flush that the read side is fenced, not just that it saw the request
  always_ff @(posedge egress_clk) egress_acked <= egress_clear && egress_fence;

  // Read data into the framer FIFOs, with the channel decoded as it is registered. A word
  // that the shell still shows in the first cycle of its reset is not gated here, because the
  // reset net spans the die. The write fence rises with the reset level a cycle later and
  // holds every write side at its start, so that word is dropped there.
  logic [NUM_CHANNELS-1:0] rd_select;
  read_word_t              rd_word_q;

  always_ff @(posedge sys_clk) begin
    for (int c = 0; c < NUM_CHANNELS; c++)
      rd_select[c] <= rd_valid && rd_channel == CHANNEL_BITS'(c);
    rd_word_q <= rd_word;
  end

  logic [NUM_CHANNELS-1:0]       overflow, fetch, advance, done, packet_ready, packet_more;
  read_word_t [NUM_CHANNELS-1:0] word;

  for (genvar c = 0; c < NUM_CHANNELS; c++) begin : g_framer
    tm_framer_fifo u_fifo (
      .wr_clk      (sys_clk),
      .wr_fence    (sys_fence),
      .wr_en       (rd_select[c]),
      .wr_word     (rd_word_q),
      .wr_overflow (overflow[c]),
      .rd_clk      (egress_clk),
      .rd_fence    (egress_fence),
      .rd_fetch    (fetch[c]),
      .rd_advance  (advance[c]),
      .rd_done     (done[c]),
      .rd_word     (word[c]),
      .rd_ready    (packet_ready[c]),
      .rd_more     (packet_more[c])
    );
  end

  always_ff @(posedge sys_clk) begin
    if (sys_rst)        overflow_sticky <= 1'b0;
    else if (|overflow) overflow_sticky <= 1'b1;
  end

  // Link multiplexer and departures back to sched_clk
  logic                    report_valid;
  logic [CHANNEL_BITS-1:0] report_channel;
  logic [9:0]              report_words;

  tm_link_mux u_mux (
    .clk            (egress_clk),
    .fence          (mux_fence),
    .hold           (egress_hold_level),
    .idle           (mux_idle),
    .ready          (packet_ready),
    .more           (packet_more),
    .word           (word),
    .fetch          (fetch),
    .advance        (advance),
    .done           (done),
    .report_valid   (report_valid),
    .report_channel (report_channel),
    .report_words   (report_words),
    .link_word      (link_word)
  );

  // Reports lost while this FIFO is held in reset belong to packets that the flush
  // discards anyway, so the write side does not wait for ready.
  tm_async_fifo #(.WIDTH(CHANNEL_BITS + 10), .ADDR_BITS(4)) u_departures (
    .wr_clk   (egress_clk),
    .wr_rst   (egress_rst),
    .wr_clear (1'b0),
    .wr_valid (report_valid),
    .wr_ready (),
    .wr_data  ({report_channel, report_words}),
    .wr_level (),
    .rd_clk   (clk),
    .rd_rst   (rst),
    .rd_clear (clear_req),
    .rd_valid (fifo_depart_valid),
    .rd_ready (1'b1),
    .rd_data  ({fifo_depart_channel, fifo_depart_words}),
    .rd_level ()
  );

  // Departure register
  // The read side of the FIFO is placed by the link multiplexer, across the die from the
  // pipe, so the departures reach the pipe's write ports through a flop. A departure counted
  // a cycle later can only hold back its channel's next request by that cycle.
  always_ff @(posedge clk) begin
    if (rst) depart_valid <= 1'b0;
    else     depart_valid <= fifo_depart_valid;
    if (fifo_depart_valid) begin
      depart_channel <= fifo_depart_channel;
      depart_words   <= fifo_depart_words;
    end
  end
endmodule
