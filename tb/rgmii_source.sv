// RGMII receive source for one PHY port
module rgmii_source
  import tb_pkg::*;
#(
  parameter int PORT = 0
) (
  output logic       rxc,
  output logic [3:0] rxd,
  output logic       rx_ctl
);

  // Frame end report, read by the testbench top on every change of done_count
  int          done_count = 0;
  logic [31:0] done_id;
  int          done_len;
  int          done_status;
  bit          done_cut;
  real         done_time;
  int          sent_count = 0;
  bit          exhausted = 0;
  bit          busy = 0;
  int          errors = 0;
  int          log_fd = 0;

  // Clock settings
  real ppm = 0.0;
  real wander_ppm = 0.0;
  real wander_period_ns = 1.0e6;
  real phase_ns = 0.0;

  // Receive timing runs. The data is valid for exactly the PHY's window around each edge and
  // the pad delays are those of one corner. The clock also gets the tree delay, which moves
  // the whole receive clock domain as the global network does.
  localparam real WINDOW_NS = 1.2 - 0.1;
  localparam real INVALID_STEP_NS = 0.45;

  string corner = "";
  real   tree_ns = 0.0;
  real   data_pad_ns, clock_pad_ns;

  // Pins as the PHY drives them, each group reaching its outputs through a queue. An
  // intra-assignment delay would not do, because Verilator holds up the process for the delay
  // and drops the changes that come meanwhile.
  logic       ball_rxc;
  logic [4:0] ball_data;
  real        clock_due_ns [$];
  logic       clock_due [$];
  real        data_due_ns [$];
  logic [4:0] data_due [$];
  event       clock_pushed, data_pushed;

  always @(ball_rxc) if (corner != "") begin
    clock_due_ns.push_back($realtime + clock_pad_ns + tree_ns);
    clock_due.push_back(ball_rxc);
    -> clock_pushed;
  end

  always @(ball_data) if (corner != "") begin
    data_due_ns.push_back($realtime + data_pad_ns);
    data_due.push_back(ball_data);
    -> data_pushed;
  end

  initial forever begin
    if (clock_due_ns.size() == 0) @(clock_pushed);
    #(clock_due_ns[0] - $realtime);
    void'(clock_due_ns.pop_front());
    rxc = clock_due.pop_front();
  end

  initial forever begin
    if (data_due_ns.size() == 0) @(data_pushed);
    #(data_due_ns[0] - $realtime);
    void'(data_due_ns.pop_front());
    {rx_ctl, rxd} = data_due.pop_front();
  end

  // Controls from the testbench top
  bit hold = 0;
  bit clock_stopped = 0;
  bit cut_request = 0;
  bit start_request = 0;
  bit cut_wait = 0;

  // Stimulus file
  int   frames_fd = 0;
  bit   have_next = 0;
  real  next_start_ns;
  int   next_vlan, next_len, next_kind, next_ipg;
  logic [31:0] next_id;

  // Current frame
  logic [7:0] wire_bytes [0:2100];
  int   wire_len = 0;
  int   position = 0;
  int   error_byte = -1;
  int   gap_left = 0;
  logic [31:0] frame_id;
  int   frame_len, frame_kind, frame_vlan;
  bit   sending = 0;
  bit   last_nibble = 0;

  task automatic cut_frame();
    cut_request = 1;
  endtask

  task automatic start_now();
    start_request = 1;
  endtask

  task automatic fetch_next();
    int count;
    have_next = 0;
    if (frames_fd == 0 || exhausted) return;
    count = $fscanf(frames_fd, "%f %d %d %d %h %d", next_start_ns, next_vlan, next_len,
                    next_kind, next_id, next_ipg);
    if (count == 6) have_next = 1;
    else begin
      exhausted = 1;
      if (count > 0) begin
        errors++;
        $display("ERROR: rgmii%0d: unparsed frame line after %0d frames", PORT, sent_count);
      end
    end
  endtask

  task automatic build_frame();
    logic [31:0] crc;
    frame_id   = next_id;
    frame_len  = next_len;
    frame_kind = next_kind;
    frame_vlan = next_vlan;
    gap_left   = (next_ipg < 12) ? 12 : next_ipg;
    for (int i = 0; i < 7; i++) wire_bytes[i] = 8'h55;
    wire_bytes[7] = 8'hD5;
    crc = 32'hFFFFFFFF;
    for (int i = 0; i < frame_len; i++) begin
      wire_bytes[8 + i] = frame_byte(frame_id, frame_vlan, i);
      crc = crc32_byte(crc, wire_bytes[8 + i]);
    end
    crc = ~crc;
    if (frame_kind == ST_BADFCS) crc = crc ^ 32'h0000_0100;
    for (int i = 0; i < 4; i++) wire_bytes[8 + frame_len + i] = crc[8*i +: 8];
    wire_len   = 8 + frame_len + 4;
    error_byte = (frame_kind == ST_RXERR) ? 8 + frame_len / 2 : -1;
    position   = 0;
    sending    = 1;
    busy       = 1;
    fetch_next();
  endtask

  task automatic report(input int status, input int length, input bit cut);
    done_cut    = cut;
    done_id     = frame_id;
    done_len    = length;
    done_status = status;
    done_time   = $realtime;
    sent_count++;
    if (log_fd != 0)
      $fdisplay(log_fd, "%0d %0d %0d %0d %s %08x", longint'($realtime), PORT, frame_vlan,
                length, status_name(status), frame_id);
    done_count++;
  endtask

  // One byte time: pick the symbol for the next rising edge
  task automatic next_symbol(output logic [7:0] data, output logic valid, output logic error);
    data = 8'h00;
    valid = 1'b0;
    error = 1'b0;
    last_nibble = 0;

    // A cut frame drops RX_DV until the reset ends, even when the next frame is due, because
    // the MAC waits for RX_DV low after its reset and would take both frames as one. A start
    // request that finds a frame on the wire is dropped, so that it cannot skip the next gap.
    if (sending && cut_request) begin
      sending = 0;
      busy = 0;
      cut_request = 0;
      gap_left = 0;
      cut_wait = 1;
      if (position > 8) report(ST_BADFCS, position - 8, 1);
    end
    cut_request = 0;
    if (sending) start_request = 0;

    if (!sending) begin
      if (gap_left > 0) gap_left--;
      if (((gap_left == 0 && !cut_wait) || start_request) && have_next && !hold &&
          ($realtime >= next_start_ns || start_request)) begin
        start_request = 0;
        cut_wait = 0;
        build_frame();
      end
    end

    if (sending) begin
      data  = wire_bytes[position];
      valid = 1'b1;
      error = (position == error_byte);
      position++;
      if (position == wire_len) begin
        sending = 0;
        last_nibble = 1;
      end
    end
  endtask

  function automatic real half_period();
    real tri_wave, offset;
    tri_wave = $realtime / wander_period_ns;
    tri_wave = tri_wave - $floor(tri_wave);
    tri_wave = (tri_wave < 0.5) ? 4.0 * tri_wave - 1.0 : 3.0 - 4.0 * tri_wave;
    offset = ppm + wander_ppm * tri_wave;
    return 4.0 / (1.0 + offset * 1.0e-6);
  endfunction

  task automatic wait_until(input real when_ns);
    if (when_ns > $realtime) #(when_ns - $realtime);
  endtask

  function automatic real data_offset(input real half);
    return (corner == "") ? half / 2.0 : half - WINDOW_NS;
  endfunction

  // Outside its window the data is not valid. We flip every pin each 0.45 ns there, less than
  // the capture flop's setup and hold together (0.502 ns), so that a capture edge outside the
  // window always finds a change too close to it.
  task automatic invalid_data(input real from_ns, input real to_ns);
    real when_ns;
    if (corner == "") return;
    when_ns = from_ns;
    while (when_ns < to_ns - 0.01) begin
      wait_until(when_ns);
      ball_data = ~ball_data;
      when_ns += INVALID_STEP_NS;
    end
  endtask

  task automatic drive_clock(input logic value);
    if (corner == "") rxc = value;
    else ball_rxc = value;
  endtask

  task automatic drive_data(input logic [3:0] nibble, input logic control);
    if (corner == "") begin
      rxd = nibble;
      rx_ctl = control;
    end else begin
      ball_data = {control, nibble};
    end
  endtask

  // Routed pad delays of the receive pins, the setup corner with the slowest data and the
  // fastest clock, the hold corner the other way round
  task automatic timing_setup();
    if (!$value$plusargs("rgmii_corner=%s", corner)) return;
`ifndef TB_RGMII_TIMING
    errors++;
    $display("ERROR: rgmii%0d: +rgmii_corner needs a build with TB_RGMII_TIMING", PORT);
`endif
    // A port may have a tree delay of its own
    if (!$value$plusargs($sformatf("rgmii%0d_tree_ns=%%f", PORT), tree_ns) &&
        !$value$plusargs("rgmii_tree_ns=%f", tree_ns)) begin
      errors++;
      $display("ERROR: rgmii%0d: +rgmii_corner needs +rgmii_tree_ns", PORT);
    end
    if (corner == "setup") begin
      data_pad_ns = 0.926;
      clock_pad_ns = 1.076;
    end else if (corner == "hold") begin
      data_pad_ns = 0.876;
      clock_pad_ns = 1.126;
    end else begin
      errors++;
      $display("ERROR: rgmii%0d: +rgmii_corner=%s is neither setup nor hold", PORT, corner);
      corner = "";
    end
    ball_rxc = 1'b0;
    ball_data = 5'h00;
  endtask

  initial begin
    string path;
    real   edge_ns, half;
    logic [7:0] data;
    logic  valid, error, pending_last;

    void'($value$plusargs($sformatf("rgmii%0d_ppm=%%f", PORT), ppm));
    void'($value$plusargs($sformatf("rgmii%0d_wander=%%f", PORT), wander_ppm));
    void'($value$plusargs($sformatf("rgmii%0d_phase=%%f", PORT), phase_ns));
    if ($value$plusargs($sformatf("rgmii%0d_frames=%%s", PORT), path)) begin
      frames_fd = $fopen(path, "r");
      if (frames_fd == 0) begin
        errors++;
        $display("ERROR: rgmii%0d: cannot open %s", PORT, path);
      end
    end
    if (frames_fd == 0) exhausted = 1;
    fetch_next();
    timing_setup();

    rxc = 1'b0;
    rxd = 4'h0;
    rx_ctl = 1'b0;
    data = 8'h00;
    valid = 1'b0;
    error = 1'b0;
    pending_last = 0;
    edge_ns = 1.0 + phase_ns;

    // Data changes a quarter period away from each edge, as with the PHY's own delay, or at
    // the window's edges in a timing run
    forever begin
      half = half_period();
      if (clock_stopped) begin
        wait (!clock_stopped);
        edge_ns = $realtime + half;
      end
      wait_until(edge_ns);
      drive_clock(1'b1);
      invalid_data(edge_ns + WINDOW_NS, edge_ns + half - WINDOW_NS);
      wait_until(edge_ns + data_offset(half));
      drive_data(data[7:4], valid ^ error);
      pending_last = last_nibble;
      edge_ns += half;
      wait_until(edge_ns);
      drive_clock(1'b0);
      if (pending_last) begin
        busy = 0;
        report(frame_kind, frame_len, 0);
      end
      invalid_data(edge_ns + WINDOW_NS, edge_ns + half - WINDOW_NS);
      wait_until(edge_ns + data_offset(half));
      next_symbol(data, valid, error);
      drive_data(data[3:0], valid);
      edge_ns += half;
    end
  end

endmodule
