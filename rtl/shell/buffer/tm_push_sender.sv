// Sending end of a push link. Words come in on valid/ready with ready from a flop, which is low
// while enable is, wait in a small FIFO and leave from flops whenever the receiver's room flag,
// registered here, is high.
module tm_push_sender #(
  parameter int WIDTH = 32,
  parameter int DEPTH = 16,
  parameter int ROOM  = 3
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             push,
  output logic [WIDTH-1:0] push_data,
  input  logic             room
);
  logic             held_valid, send, room_q;
  logic [WIDTH-1:0] held;

  tm_push_fifo #(.WIDTH(WIDTH), .DEPTH(DEPTH), .ROOM(ROOM), .OUTPUT_REG(1'b0)) u_fifo (
    .clk       (clk),
    .rst       (rst),
    .enable    (enable),
    .push      (in_valid && in_ready),
    .push_data (in_data),
    .room      (in_ready),
    .valid     (held_valid),
    .pop       (send),
    .head      (held)
  );

  assign send = held_valid && room_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      room_q <= 1'b0;
      push   <= 1'b0;
    end else begin
      room_q <= room;
      push   <= send;
    end
    push_data <= held;
  end
endmodule
