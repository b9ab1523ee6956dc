// Flush sequencer for the egress path, restarted by any reset or EV_CLEAR
module tm_flush_ctrl #(
  parameter int SETTLE_CYCLES = 64
) (
  input  logic clk,
  input  logic rst,

  input  logic clear_seen,
  input  logic sys_hold,
  input  logic egress_hold,
  input  logic reads_idle,
  input  logic requests_idle,
  input  logic picks_outstanding,
  input  logic sys_ack,
  input  logic egress_ack,
  input  logic sweep_busy,

  output logic stop,
  output logic clear_req,
  output logic sweep_start,
  output logic sweep_init,
  output logic [7:0] flush_count
);
  typedef enum logic [2:0] {
    RUN,
    DRAIN,
    CLEAR,
    RELEASE,
    SWEEP,
    SWEEP_WAIT
  } flush_state_t;

  flush_state_t state;
  logic [7:0]   settle;
  logic         again, trigger, quiet;

  assign trigger = clear_seen || sys_hold || egress_hold;

  // The shell's reads_idle and the scheduler's reply flag travel by different paths, so we
  // want both quiet for a while before the framer FIFOs are cleared.
  assign quiet = !sys_hold && !egress_hold && reads_idle && requests_idle && !picks_outstanding &&
                 !sys_ack && !egress_ack;

  always_ff @(posedge clk) begin
    if (rst) begin
      state       <= DRAIN;
      settle      <= '0;
      again       <= 1'b0;
      clear_req   <= 1'b0;
      sweep_start <= 1'b0;
      sweep_init  <= 1'b1;
      flush_count <= '0;
    end else begin
      sweep_start <= 1'b0;
      if (trigger && state != RUN && state != DRAIN) again <= 1'b1;

      case (state)
        RUN: begin
          if (trigger) begin
            state  <= DRAIN;
            settle <= '0;
          end
        end

        DRAIN: begin
          if (!quiet)                                  settle <= '0;
          else if (settle != 8'(SETTLE_CYCLES - 1))    settle <= settle + 1'b1;
          else begin
            state     <= CLEAR;
            clear_req <= 1'b1;
          end
        end

        CLEAR: begin
          if (sys_ack && egress_ack) begin
            state     <= RELEASE;
            clear_req <= 1'b0;
          end
        end

        RELEASE: begin
          if (!sys_ack && !egress_ack) begin
            state       <= SWEEP;
            sweep_start <= 1'b1;
          end
        end

        SWEEP: state <= SWEEP_WAIT;

        SWEEP_WAIT: begin
          if (!sweep_busy) begin
            sweep_init  <= 1'b0;
            flush_count <= flush_count + 1'b1;
            again       <= 1'b0;
            settle      <= '0;
            if (again || trigger) state <= DRAIN;
            else                  state <= RUN;
          end
        end

        default: state <= DRAIN;
      endcase
    end
  end

  assign stop = state != RUN;
endmodule
