// FIFO at the receiving end of a push link: every push is taken, and room is a registered flag
// that is high while enable is and at least ROOM entries are free
module tm_push_fifo #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int ROOM  = 5,
  parameter bit OUTPUT_REG = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  output logic             room,
  output logic             valid,
  input  logic             pop,
  output logic [WIDTH-1:0] head
);
  // Input register, so the link lands in flops
  logic             push_q;
  logic [WIDTH-1:0] push_data_q;
  logic             full, tight, empty, pull;
  logic [WIDTH-1:0] fifo_head;

  always_ff @(posedge clk) begin
    if (rst) begin
      push_q <= 1'b0;
      room   <= 1'b0;
    end else begin
      push_q <= push;
      room   <= enable && !tight;
    end
    push_data_q <= push_data;
  end

  tm_lut_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ROOM(ROOM)) u_fifo (
    .clk         (clk),
    .rst         (rst),
    .push        (push_q),
    .push_data   (push_data_q),
    .full        (full),
    .almost_full (tight),
    .pop         (pull),
    .head        (fifo_head),
    .empty       (empty)
  );

  // The output register keeps the distributed RAM read out of the consumer's logic. It is
  // refilled whenever it is empty or popped.
  if (OUTPUT_REG) begin : g_output_reg
    assign pull = (!valid || pop) && !empty;

    always_ff @(posedge clk) begin
      if (rst)                   valid <= 1'b0;
      else if (!valid || pop)    valid <= !empty;
      if (!valid || pop) head <= fifo_head;
    end
  end else begin : g_direct
    assign pull  = pop;
    assign valid = !empty;
    assign head  = fifo_head;
  end

`ifndef SYNTHESIS
  always @(posedge clk) begin
    if (!rst && push_q && full) $error("tm_push_fifo: push into a full FIFO");
  end
`endif
endmodule
