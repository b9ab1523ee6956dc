// 256 Mbit x32 SDR SDRAM with command timing checks
module sdram_model #(
  parameter string NAME            = "sdram",
  parameter int    STORED_ROW_BITS = 11,
  parameter real   T_AC_NS         = 5.5,
  parameter real   T_OH_NS         = 2.5,
  parameter real   INPUT_DELAY_NS  = 1.0
) (
  input  logic        clk,
  input  logic        cke,
  input  logic        cs_n,
  input  logic        ras_n,
  input  logic        cas_n,
  input  logic        we_n,
  input  logic [1:0]  ba,
  input  logic [11:0] addr,
  input  logic [3:0]  dqm,
  inout  wire  [31:0] dq
);

  // Timing in clock cycles at 8 ns
  localparam int T_RCD = 3;
  localparam int T_RP  = 3;
  localparam int T_RAS = 6;
  localparam int T_RC  = 9;
  localparam int T_WR  = 2;
  localparam int T_MRD = 2;
  localparam int T_RFC = 9;
  localparam int T_RRD = 2;
  localparam int CAS_LATENCY = 3;
  localparam real REFRESH_INTERVAL_NS = 15625.0;
  localparam int  REFRESH_POSTPONE    = 8;
  localparam real POWER_UP_NS         = 100000.0;

  localparam int STORED_WORDS = 4 * (1 << STORED_ROW_BITS) * 512;

  bit [31:0] memory [0:STORED_WORDS-1];

  // Results read by the testbench top
  int  errors = 0;
  int  count_activate = 0, count_read = 0, count_write = 0, count_refresh = 0;
  int  count_precharge = 0, count_mode = 0;
  real worst_refresh_gap_ns = 0.0;
  bit  initialized = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= 20) $display("ERROR: %s: %0t: %s", NAME, $realtime, message);
  endtask

  // Board delays, assumed figures: clock and commands reach the chip CLOCK_OUT_NS after the
  // FPGA pins, and read data reaches the FPGA pins DATA_BACK_NS after the chip drives it
  real clock_out_ns = 2.0;
  real data_back_ns = 1.5;
  bit  start = 0;

  initial begin
    void'($value$plusargs("sdram_clock_out_ns=%f", clock_out_ns));
    void'($value$plusargs("sdram_data_back_ns=%f", data_back_ns));
    #0.001 start = 1;
  end

  // Inputs as the chip sees them. Commands and data are seen INPUT_DELAY_NS later than the
  // clock, so an edge samples the values from just before it.
  logic        clk_d;
  logic        cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d;
  logic [1:0]  ba_d;
  logic [11:0] addr_d;
  logic [3:0]  dqm_d;
  logic [31:0] dq_d;

  always @(clk or start) clk_d <= #(clock_out_ns) clk;
  always @(cke or cs_n or ras_n or cas_n or we_n or ba or addr or dqm or start)
    {cke_d, cs_n_d, ras_n_d, cas_n_d, we_n_d, ba_d, addr_d, dqm_d} <=
      #(clock_out_ns + INPUT_DELAY_NS) {cke, cs_n, ras_n, cas_n, we_n, ba, addr, dqm};
  always @(dq or start) dq_d <= #(clock_out_ns + INPUT_DELAY_NS) dq;

  // Output drivers
  logic [31:0] dq_out = '0;
  logic [3:0]  dq_enable = '0;

  for (genvar i = 0; i < 4; i++) begin : g_byte
    assign dq[8*i +: 8] = dq_enable[i] ? dq_out[8*i +: 8] : 8'bz;
  end

  // Mode register
  int  burst_length = 1;
  bit  single_write = 0;
  int  cas_latency = 0;

  // Bank state
  bit      bank_open   [0:3];
  int      bank_row    [0:3];
  longint  act_edge    [0:3];
  longint  idle_edge   [0:3];
  longint  write_edge  [0:3];
  bit      auto_close  [0:3];
  longint  close_edge  [0:3];

  // Bursts in progress
  bit      reading = 0, writing = 0;
  int      burst_bank, burst_row, burst_start, burst_index, burst_size;
  bit      burst_auto;

  // Read beats by the edge at which they are valid
  longint      beat_edge  [0:7];
  logic [31:0] beat_data  [0:7];
  logic [3:0]  dqm_history [0:7];

  longint edge_count = 0;
  longint refresh_edge = -100;
  longint mode_edge = -100;
  longint last_act_any = -100;
  int     power_up_refreshes = 0;
  real    first_edge_ns = -1.0;
  real    refresh_start_ns = 0.0;
  real    last_refresh_ns = 0.0;
  int     refreshes_since_start = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      bank_open[b] = 0;
      bank_row[b] = 0;
      act_edge[b] = -100;
      idle_edge[b] = -100;
      write_edge[b] = -100;
      auto_close[b] = 0;
      close_edge[b] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      beat_edge[i] = -1;
      beat_data[i] = '0;
      dqm_history[i] = '0;
    end
  end

  function automatic int word_index(input int bank, input int row, input int column);
    return (bank << (STORED_ROW_BITS + 9)) | ((row & ((1 << STORED_ROW_BITS) - 1)) << 9) |
           (column & 511);
  endfunction

  function automatic int burst_column(input int start, input int index);
    if (burst_size >= 512) return (start + index) & 511;
    return (start & ~(burst_size - 1)) | ((start + index) & (burst_size - 1));
  endfunction

  function automatic bit all_banks_idle(input longint now);
    for (int b = 0; b < 4; b++)
      if (bank_open[b] || now < idle_edge[b]) return 0;
    return 1;
  endfunction

  task automatic close_bank(input int b, input longint when);
    bank_open[b] = 0;
    auto_close[b] = 0;
    idle_edge[b] = when + T_RP;
  endtask

  task automatic precharge(input int b, input longint now);
    if (!bank_open[b]) return;
    if (now - act_edge[b] < T_RAS) fail($sformatf("tRAS: PRECHARGE bank %0d %0d cycles after ACTIVE", b, now - act_edge[b]));
    if (now - write_edge[b] < T_WR) fail($sformatf("tWR: PRECHARGE bank %0d %0d cycles after write data", b, now - write_edge[b]));
    if (auto_close[b]) fail($sformatf("PRECHARGE to bank %0d during auto precharge", b));
    close_bank(b, now);
  endtask

  task automatic stop_read();
    reading = 0;
  endtask

  task automatic stop_write();
    if (writing && burst_auto) begin
      auto_close[burst_bank] = 1;
      close_edge[burst_bank] = write_edge[burst_bank] + T_WR;
      if (close_edge[burst_bank] < act_edge[burst_bank] + T_RAS)
        close_edge[burst_bank] = act_edge[burst_bank] + T_RAS;
    end
    writing = 0;
  endtask

  task automatic column_command(input bit is_write, input longint now);
    int b;
    b = ba_d;
    if (!initialized) fail("READ or WRITE before the mode register is loaded");
    if (!bank_open[b]) begin
      fail($sformatf("%s to closed bank %0d", is_write ? "WRITE" : "READ", b));
      return;
    end
    if (now - act_edge[b] < T_RCD) fail($sformatf("tRCD: %s bank %0d %0d cycles after ACTIVE", is_write ? "WRITE" : "READ", b, now - act_edge[b]));
    if (auto_close[b]) fail($sformatf("column command to bank %0d during auto precharge", b));
    if (reading) stop_read();
    if (writing) stop_write();
    burst_bank  = b;
    burst_row   = bank_row[b];
    burst_start = addr_d[8:0];
    burst_index = 0;
    burst_auto  = addr_d[10];
    if (is_write) begin
      burst_size = single_write ? 1 : burst_length;
      writing = 1;
      count_write++;
    end else begin
      burst_size = burst_length;
      reading = 1;
      count_read++;
    end
    if (burst_auto && burst_size >= 512) fail("auto precharge with a full-page burst");
  endtask

  // Read beat due at edge now + CAS latency
  task automatic read_step(input longint now);
    int column, slot;
    if (!reading) return;
    column = burst_column(burst_start, burst_index);
    slot = int'((now + CAS_LATENCY) % 8);
    beat_edge[slot] = now + CAS_LATENCY;
    beat_data[slot]  = memory[word_index(burst_bank, burst_row, column)];
    burst_index++;
    if (burst_index == burst_size) begin
      reading = 0;
      if (burst_auto) begin
        auto_close[burst_bank] = 1;
        close_edge[burst_bank] = now + 1;
        if (close_edge[burst_bank] < act_edge[burst_bank] + T_RAS)
          close_edge[burst_bank] = act_edge[burst_bank] + T_RAS;
      end
    end
  endtask

  task automatic write_step(input longint now);
    int column, index;
    logic [31:0] word;
    if (!writing) return;
    column = burst_column(burst_start, burst_index);
    index = word_index(burst_bank, burst_row, column);
    word = memory[index];
    for (int i = 0; i < 4; i++)
      if (!dqm_d[i]) word[8*i +: 8] = dq_d[8*i +: 8];
    if (!dqm_d[0] || !dqm_d[1] || !dqm_d[2] || !dqm_d[3]) begin
      if ($isunknown(dq_d)) fail("unknown write data");
      memory[index] = word;
    end
    write_edge[burst_bank] = now;
    burst_index++;
    if (burst_index == burst_size) stop_write();
  endtask

  // A WRITE ends any read burst, whose next two beats DQM must already have masked
  task automatic cut_reads(input longint now);
    for (longint k = now; k <= now + CAS_LATENCY; k++) begin
      int slot;
      slot = int'(k % 8);
      if (beat_edge[slot] == k) begin
        if (k <= now + 1 && dqm_history[int'((k - 2) % 8)] != 4'hF)
          fail($sformatf("bus contention: WRITE with read data unmasked %0d cycles later", k - now));
        beat_edge[slot] = -1;
      end
    end
  endtask

  task automatic check_refresh_debt();
    real owed;
    if (refresh_start_ns <= 0.0) return;
    owed = ($realtime - refresh_start_ns) / REFRESH_INTERVAL_NS - refreshes_since_start;
    if (owed > REFRESH_POSTPONE + 1) begin
      fail($sformatf("refresh: %0d refreshes owed", int'(owed)));
      refreshes_since_start += int'(owed);
    end
  endtask

  // The controller deselects its chip only in reset, and must then run the whole power-up
  // sequence again before any other command
  task automatic rearm();
    initialized        = 0;
    first_edge_ns      = $realtime;
    power_up_refreshes = 0;
    last_act_any       = -100;
    refresh_start_ns   = 0.0;
  endtask

  always @(posedge clk_d) begin
    longint now;
    logic [3:0] command;
    real since_start;

    edge_count++;
    now = edge_count;
    if (first_edge_ns < 0.0) first_edge_ns = $realtime;
    since_start = $realtime - first_edge_ns;
    dqm_history[int'(now % 8)] = dqm_d;

    // Auto precharge completion
    for (int b = 0; b < 4; b++)
      if (auto_close[b] && now >= close_edge[b]) close_bank(b, close_edge[b]);

    command = {cs_n_d, ras_n_d, cas_n_d, we_n_d};
    if (cke_d !== 1'b1) begin
      if (initialized) fail("CKE low after initialization");
      command = 4'b1111;
    end else if ($isunknown(command)) begin
      fail("unknown command pins");
      command = 4'b1111;
    end else if (command[3]) begin
      rearm();
      command = 4'b1111;
    end

    if (command != 4'b1111 && command != 4'b0111) begin
      if (since_start < POWER_UP_NS)
        fail($sformatf("command %b within the 100 us power-up wait", command));
      if (now - refresh_edge < T_RFC) fail($sformatf("tRFC: command %b %0d cycles after AUTO REFRESH", command, now - refresh_edge));
      if (now - mode_edge < T_MRD) fail($sformatf("tMRD: command %b %0d cycles after LOAD MODE", command, now - mode_edge));
    end

    // Write beats continue on every edge without a new column command
    if (writing && command != 4'b0100 && command != 4'b0101 && command != 4'b0110 && command != 4'b0010)
      write_step(now);

    case (command)
      4'b0011: begin
        int b;
        b = ba_d;
        count_activate++;
        if (!initialized) fail("ACTIVE before the mode register is loaded");
        if (power_up_refreshes < 2) fail("ACTIVE before two AUTO REFRESH commands");
        if (bank_open[b]) fail($sformatf("ACTIVE to open bank %0d", b));
        if (now < idle_edge[b]) fail($sformatf("tRP: ACTIVE bank %0d %0d cycles early", b, idle_edge[b] - now));
        if (now - act_edge[b] < T_RC) fail($sformatf("tRC: ACTIVE bank %0d %0d cycles after ACTIVE", b, now - act_edge[b]));
        if (now - last_act_any < T_RRD) fail($sformatf("tRRD: ACTIVE %0d cycles after ACTIVE", now - last_act_any));
        bank_open[b] = 1;
        bank_row[b] = addr_d;
        act_edge[b] = now;
        write_edge[b] = -100;
        last_act_any = now;
      end
      4'b0101: begin
        if (writing) stop_write();
        column_command(0, now);
      end
      4'b0100: begin
        cut_reads(now);
        stop_read();
        column_command(1, now);
        write_step(now);
      end
      4'b0110: begin
        stop_read();
        if (writing) stop_write();
      end
      4'b0010: begin
        count_precharge++;
        if (reading && (addr_d[10] || ba_d == burst_bank)) stop_read();
        if (writing && (addr_d[10] || ba_d == burst_bank)) stop_write();
        if (addr_d[10]) for (int b = 0; b < 4; b++) precharge(b, now);
        else precharge(ba_d, now);
      end
      4'b0001: begin
        count_refresh++;
        if (!all_banks_idle(now)) fail("AUTO REFRESH with a bank open or in tRP");
        refresh_edge = now;
        if (last_act_any < 0) power_up_refreshes++;
        if (refresh_start_ns > 0.0) begin
          if ($realtime - last_refresh_ns > worst_refresh_gap_ns)
            worst_refresh_gap_ns = $realtime - last_refresh_ns;
          refreshes_since_start++;
        end
        last_refresh_ns = $realtime;
      end
      4'b0000: begin
        count_mode++;
        if (!all_banks_idle(now)) fail("LOAD MODE with a bank open or in tRP");
        if (reading || writing) fail("LOAD MODE during a burst");
        mode_edge = now;
        cas_latency = addr_d[6:4];
        single_write = addr_d[9];
        case (addr_d[2:0])
          3'd0: burst_length = 1;
          3'd1: burst_length = 2;
          3'd2: burst_length = 4;
          3'd3: burst_length = 8;
          3'd7: burst_length = 512;
          default: fail($sformatf("reserved burst length code %0d", addr_d[2:0]));
        endcase
        if (addr_d[3] && burst_length > 1) fail("interleaved bursts are not supported");
        if (cas_latency != CAS_LATENCY) fail($sformatf("CAS latency %0d, must be 3", cas_latency));
        if (addr_d[8:7] != 2'b00 || addr_d[11:10] != 2'b00) fail("reserved mode register bits set");
        if (!initialized) begin
          initialized = 1;
          refresh_start_ns = $realtime;
          last_refresh_ns = $realtime;
          refreshes_since_start = 0;
        end
      end
      default: ;
    endcase

    read_step(now);
    check_refresh_debt();

    // Output timing for the beat at the next edge
    begin
      int   next_slot;
      logic [3:0] mask;
      next_slot = int'((now + 1) % 8);
      mask = dqm_history[int'((now - 1) % 8)];
      #(T_OH_NS + data_back_ns);
      if (beat_edge[next_slot] == now + 1) begin
        dq_enable = ~mask;
`ifdef VERILATOR
        dq_out = 32'hA5C3_5A3C;
`else
        dq_out = 32'hxxxxxxxx;
`endif
        #(T_AC_NS - T_OH_NS);
        if (beat_edge[next_slot] == now + 1) dq_out = beat_data[next_slot];
      end else begin
        dq_enable = 4'h0;
      end
    end
  end

endmodule
