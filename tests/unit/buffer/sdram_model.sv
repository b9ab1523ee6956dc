// Behavioural 256 Mbit x32 SDR SDRAM for the buffer unit test, with timing checks
`timescale 1ps/1ps
module sdram_model #(
  parameter int  CHIP    = 0,
  parameter int  T_AC_PS = 5400,
  parameter int  T_OH_PS = 2500
) (
  input  wire        clk,
  input  wire        cke,
  input  wire        cs_n,
  input  wire        ras_n,
  input  wire        cas_n,
  input  wire        we_n,
  input  wire [1:0]  ba,
  input  wire [11:0] addr,
  input  wire [3:0]  dqm,
  inout  wire [31:0] dq
);
  // Assumed device figures in clock cycles, refresh limit in ps
  int t_rcd = 3;
  int t_rp  = 3;
  int t_ras = 6;
  int t_rc  = 9;
  int t_wr  = 2;
  int t_mrd = 2;
  int t_rfc = 9;
  longint refresh_limit_ps = 15625000;
  int cas_latency = 3;

  // The controller's own initialization after every reset
  longint init_wait_ps = 100000000;
  int     init_refreshes = 8;

  // Rows with A11 low only, which is all the buffer uses
  bit [31:0] mem   [0:(1 << 22) - 1];
  bit        fresh [0:(1 << 22) - 1];

  int     errors = 0;
  longint cycle = 0;
  longint writes = 0, reads = 0, refreshes = 0, header_writes = 0, word5_reads = 0;
  int     drop_write_at = -1;   // counts slot header writes
  int     flip_read_at = -1;    // counts reads of slot word 5

  bit          open_bank [4];
  int          open_row  [4];
  longint      last_act  [4];
  longint      last_pre  [4];
  longint      last_wr   [4];
  longint      last_ref = -100, last_mrs = -100;
  longint      last_ref_ps = 0;
  bit          init_pre = 0, init_done = 0;
  int          init_refs = 0;
  int          inits = 0;
  longint      restart_ps = 0;

  initial begin
    for (int b = 0; b < 4; b++) begin
      open_bank[b] = 0;
      last_act[b]  = -100;
      last_pre[b]  = -100;
      last_wr[b]   = -100;
    end
  end

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) $display("%0t sdram %0d: ERROR %s", $time, CHIP, what);
  endtask

  // Forget which words were written, after a reset that drops the whole buffer
  task automatic forget();
    for (int i = 0; i < (1 << 22); i++) fresh[i] = 0;
  endtask

  // Start over after the controller has been reset
  task automatic restart();
    init_done  = 0;
    init_pre   = 0;
    init_refs  = 0;
    restart_ps = $time;
  endtask

  function automatic int word_index(input int bank, input int row, input int col);
    return (bank << 20) | ((row & 2047) << 9) | (col & 511);
  endfunction

  // Read pipeline toward the pins
  bit        pipe_valid [0:7];
  bit [31:0] pipe_data  [0:7];
  reg        dq_enable = 0;
  reg [31:0] dq_value  = '0;

  assign dq = dq_enable ? dq_value : 32'bz;

  initial for (int i = 0; i < 8; i++) pipe_valid[i] = 0;

  always @(posedge clk) begin : decode
    bit [3:0] command;
    int       bank, row, col;

    cycle++;
    for (int i = 7; i > 0; i--) begin
      pipe_valid[i] = pipe_valid[i-1];
      pipe_data[i]  = pipe_data[i-1];
    end
    pipe_valid[0] = 0;

    command = {cs_n, ras_n, cas_n, we_n};
    bank    = ba;

    if (init_done && ($time - last_ref_ps) > refresh_limit_ps) begin
      fail($sformatf("no refresh for %0d ns", ($time - last_ref_ps) / 1000));
      last_ref_ps = $time;
    end

    if (cke && !cs_n) begin
      case (command)
        4'b0011: begin
          row = addr;
          if (!init_done)                          fail("ACTIVE before initialization");
          if (open_bank[bank])                     fail($sformatf("ACTIVE to open bank %0d", bank));
          if (cycle - last_pre[bank] < t_rp)       fail($sformatf("tRP violated on bank %0d", bank));
          if (cycle - last_act[bank] < t_rc)       fail($sformatf("tRC violated on bank %0d", bank));
          if (cycle - last_ref < t_rfc)            fail("tRFC violated by ACTIVE");
          if (cycle - last_mrs < t_mrd)            fail("tMRD violated by ACTIVE");
          if (addr[11])                            fail("row above 2047");
          open_bank[bank] = 1;
          open_row[bank]  = row;
          last_act[bank]  = cycle;
        end

        4'b0101, 4'b0100: begin
          col = addr[8:0];
          if (!init_done)                          fail("READ or WRITE before initialization");
          if (!open_bank[bank])                    fail($sformatf("column access to closed bank %0d", bank));
          if (cycle - last_act[bank] < t_rcd)      fail($sformatf("tRCD violated on bank %0d", bank));
          if (addr[10])                            fail("auto precharge not expected");
          if (we_n == 1'b0) begin
            writes++;
            if (col == 1) header_writes++;
            if (dqm != 4'b0000) fail("write with DQM set");
            if (col == 1 && header_writes == drop_write_at) begin
              // fault injection, the write is lost
            end else begin
              mem[word_index(bank, open_row[bank], col)]   = dq;
              fresh[word_index(bank, open_row[bank], col)] = 1;
            end
            if ($isunknown(dq)) fail("write data unknown");
            last_wr[bank] = cycle;
          end else begin
            reads++;
            if (!fresh[word_index(bank, open_row[bank], col)])
              fail($sformatf("read of bank %0d row %0d col %0d before its write", bank, open_row[bank], col));
            fresh[word_index(bank, open_row[bank], col)] = 0;
            pipe_valid[0] = 1;
            pipe_data[0]  = mem[word_index(bank, open_row[bank], col)];
            if (col == 5) begin
              word5_reads++;
              if (word5_reads == flip_read_at) pipe_data[0] = pipe_data[0] ^ 32'h1;
            end
          end
        end

        4'b0010: begin
          if (!init_done && (!addr[10] || init_pre))
            fail("PRECHARGE out of the initialization order");
          if (!init_done && $time - restart_ps < init_wait_ps)
            fail($sformatf("PRECHARGE ALL %0d ns after the reset", ($time - restart_ps) / 1000));
          for (int b = 0; b < 4; b++) begin
            if (addr[10] || b == bank) begin
              if (open_bank[b] && cycle - last_act[b] < t_ras) fail($sformatf("tRAS violated on bank %0d", b));
              if (open_bank[b] && cycle - last_wr[b] < t_wr)   fail($sformatf("tWR violated on bank %0d", b));
              open_bank[b] = 0;
              last_pre[b]  = cycle;
            end
          end
          if (addr[10]) init_pre = 1;
        end

        4'b0001: begin
          for (int b = 0; b < 4; b++) begin
            if (open_bank[b])                      fail("REFRESH with a bank open");
            if (cycle - last_pre[b] < t_rp)        fail("tRP violated by REFRESH");
          end
          if (cycle - last_ref < t_rfc)            fail("tRFC violated by REFRESH");
          if (!init_pre)                           fail("REFRESH before PRECHARGE ALL");
          last_ref    = cycle;
          last_ref_ps = $time;
          refreshes++;
          init_refs++;
        end

        4'b0000: begin
          for (int b = 0; b < 4; b++) if (open_bank[b]) fail("MODE with a bank open");
          if (init_done)                           fail("MODE after initialization");
          if (!init_pre || init_refs != init_refreshes)
            fail($sformatf("MODE after %0d refreshes, expected %0d", init_refs, init_refreshes));
          if (cycle - last_ref < t_rfc)            fail("tRFC violated by MODE");
          if (addr[2:0] != 3'b000)                 fail("burst length is not 1");
          if (addr[6:4] != 3'd3)                   fail("CAS latency is not 3");
          cas_latency = 3;
          last_mrs    = cycle;
          init_done   = 1;
          inits++;
          last_ref_ps = $time;
        end

        4'b0111: ;
        default: fail($sformatf("unexpected command %b", command));
      endcase
    end
  end

  // Data appears tAC after the edge CL - 1 cycles past the READ and holds tOH past the next
  always @(posedge clk) begin : drive
    bit        next_valid;
    bit [31:0] next_data;

    #1;
    next_valid = pipe_valid[cas_latency - 1];
    next_data  = pipe_data[cas_latency - 1];
    #(T_OH_PS - 1);
    if (next_valid) dq_value = 32'hxxxx_xxxx;
    else            dq_enable = 0;
    #(T_AC_PS - T_OH_PS);
    if (next_valid) begin
      dq_enable = 1;
      dq_value  = next_data;
    end
  end
endmodule
