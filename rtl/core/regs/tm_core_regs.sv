// Core register bridge. Each register access from the shell (sys_clk) is carried into
// sched_clk by a toggle handshake, broadcast on the sreg bus, and the first unit that
// acknowledges supplies the read data. Address, data and read data are held steady while
// their toggle crosses, so only the toggles need synchronizers. The bridge itself answers the
// core control register, and it refuses the tag engine's and the statistics' registers while
// their tables are still being cleared after a sched_clk reset.
module tm_core_regs (
  input  logic        sys_clk,
  input  logic        sys_rst,
  input  logic        reg_req_valid,
  input  logic        reg_req_write,
  input  logic [15:0] reg_req_addr,
  input  logic [31:0] reg_req_wdata,
  output logic        reg_resp_valid,
  output logic [31:0] reg_resp_rdata,

  input  logic        sched_clk,
  input  logic        sched_rst,
  output logic        sreg_req,
  output logic        sreg_write,
  output logic [15:0] sreg_addr,
  output logic [31:0] sreg_wdata,
  input  logic        sreg_ack,
  input  logic [31:0] sreg_rdata,

  input  logic        tables_busy,
  output logic        started
);
  localparam logic [31:0] NO_ANSWER = 32'hDEAD_BEEF;
  localparam int          SCHED_TIMEOUT = 32;
  localparam logic [15:0] CONTROL_ADDR = 16'h0104;

  // Reset of each side as seen by the other
  logic sched_rst_at_sys, sys_rst_at_sched;

  tm_reset_sync u_sched_rst_sync (.clk(sys_clk),   .rst_in(sched_rst), .rst_out(sched_rst_at_sys));
  tm_reset_sync u_sys_rst_sync   (.clk(sched_clk), .rst_in(sys_rst),   .rst_out(sys_rst_at_sched));

  // Request side (sys_clk)
  logic        ack_toggle;
  logic        req_toggle, busy;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] answer;
  logic        ack_toggle_at_sys;
  logic        ack_seen;

  // sched_rst_at_sys rises at any time against sys_clk, and the request side answers from it,
  // so that side takes it through one more synchronizer, without a reset so that it is right
  // when a sys_clk reset ends. The acknowledge gets three stages so that the reset of
  // ack_toggle never reaches ack_seen ahead of sched_down.
  logic sched_down;

  tm_sync_bit u_sched_down (.clk(sys_clk), .rst(1'b0), .in(sched_rst_at_sys), .out(sched_down));
  tm_sync_bit #(.STAGES(3)) u_ack_sync (.clk(sys_clk), .rst(sys_rst | sched_down), .in(ack_toggle), .out(ack_toggle_at_sys));

  always_ff @(posedge sys_clk) begin
    if (sys_rst) begin
      req_toggle     <= 1'b0;
      busy           <= 1'b0;
      ack_seen       <= 1'b0;
      reg_resp_valid <= 1'b0;
      reg_resp_rdata <= '0;
    end else begin
      reg_resp_valid <= 1'b0;

      if (sched_down) begin
        // the scheduler side is in reset, so every access is refused at once
        req_toggle <= 1'b0;
        ack_seen   <= 1'b0;
        busy       <= 1'b0;
        if (reg_req_valid) begin
          reg_resp_valid <= 1'b1;
          reg_resp_rdata <= NO_ANSWER;
        end
      end else if (!busy) begin
        if (reg_req_valid) begin
          held_write <= reg_req_write;
          held_addr  <= reg_req_addr;
          held_wdata <= reg_req_wdata;
          req_toggle <= !req_toggle;
          busy       <= 1'b1;
        end
      end else if (ack_toggle_at_sys != ack_seen) begin
        ack_seen       <= ack_toggle_at_sys;
        busy           <= 1'b0;
        reg_resp_valid <= 1'b1;
        reg_resp_rdata <= answer;
      end
    end
  end

  // Table clearing and start bit. Both follow sched_rst alone, so a sys_clk reset leaves a
  // started core running.
  logic       clearing;
  logic       control_hit, refused, start_write;
  logic       request_taken, request_control, request_refused;
  logic [1:0] request_status;

  assign control_hit = held_addr == CONTROL_ADDR;
  assign refused     = clearing && (held_addr[15:8] == 8'h02 || held_addr[15:12] == 4'h8
                                    || (held_addr[15:8] == 8'h03 && held_addr[7:0] <= 8'h40)
                                    || (held_addr[15:12] >= 4'h9 && held_addr[15:12] <= 4'hD));

  // A write of the start bit while the tables are cleared has no effect, like the writes
  // refused with them, so a start set too early cannot let the shell announce
  assign start_write = request_taken && request_control && sreg_write && !request_status[1];

  always_ff @(posedge sched_clk) begin
    if (sched_rst) begin
      clearing <= 1'b1;
      started  <= 1'b0;
    end else begin
      if (!tables_busy) clearing <= 1'b0;
      if (start_write) started <= sreg_wdata[0];
    end
  end

  // Broadcast side (sched_clk)
  logic       req_toggle_at_sched, req_seen;
  logic       waiting;
  logic [5:0] wait_count;
  logic       request_new;

  assign request_new = !waiting && req_toggle_at_sched != req_seen;

  tm_sync_bit u_req_sync (.clk(sched_clk), .rst(sched_rst | sys_rst_at_sched), .in(req_toggle), .out(req_toggle_at_sched));

  // The held request and its decode are captured first and acted on a cycle later. Deciding
  // in the first cycle let synthesis turn the decode of the held address into the sync reset
  // of sreg_req, a crossing that only a reset synchronizer may make.
  always_ff @(posedge sched_clk) begin
    if (request_new) begin
      sreg_write      <= held_write;
      sreg_addr       <= held_addr;
      sreg_wdata      <= held_wdata;
      request_control <= control_hit;
      request_refused <= refused;
      request_status  <= {clearing, started};
    end

    if (sched_rst || sys_rst_at_sched) begin
      req_seen      <= 1'b0;
      ack_toggle    <= 1'b0;
      waiting       <= 1'b0;
      request_taken <= 1'b0;
      sreg_req      <= 1'b0;
      wait_count    <= '0;
      answer        <= '0;
    end else begin
      sreg_req      <= 1'b0;
      request_taken <= 1'b0;

      if (request_new) begin
        req_seen      <= req_toggle_at_sched;
        request_taken <= 1'b1;
        waiting       <= 1'b1;
      end else if (request_taken) begin
        wait_count <= '0;
        if (request_control || request_refused) begin
          answer     <= request_control ? {30'd0, request_status} : NO_ANSWER;
          ack_toggle <= !ack_toggle;
          waiting    <= 1'b0;
        end else begin
          sreg_req <= 1'b1;
        end
      end else if (waiting) begin
        wait_count <= wait_count + 1'b1;
        if (sreg_ack) begin
          answer     <= sreg_rdata;
          ack_toggle <= !ack_toggle;
          waiting    <= 1'b0;
        end else if (wait_count == SCHED_TIMEOUT[5:0]) begin
          answer     <= NO_ANSWER;
          ack_toggle <= !ack_toggle;
          waiting    <= 1'b0;
        end
      end
    end
  end
endmodule
