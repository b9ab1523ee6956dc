// Word held in clk_a while a toggle crosses, captured in clk_b on the synchronized edge
module held_data #(
  parameter bit QUALIFIED = 1'b1
) (
  input  logic        clk_a,
  input  logic        clk_b,
  input  logic        rst_a,
  input  logic        rst_b,
  input  logic        load,
  input  logic [7:0]  word,
  input  logic        take,
  output logic [7:0]  word_b
);
  logic [7:0] held;
  logic       toggle_a, toggle_b, seen_b;

  always_ff @(posedge clk_a or posedge rst_a) begin
    if (rst_a) begin
      held     <= '0;
      toggle_a <= 1'b0;
    end else if (load) begin
      held     <= word;
      toggle_a <= !toggle_a;
    end
  end

  tm_sync_bit u_toggle (.clk(clk_b), .rst(rst_b), .in(toggle_a), .out(toggle_b));

  always_ff @(posedge clk_b or posedge rst_b) begin
    if (rst_b) seen_b <= 1'b0;
    else     seen_b <= toggle_b;
  end

  always_ff @(posedge clk_b) begin
    if (QUALIFIED ? (toggle_b != seen_b) : take) word_b <= held;
  end
endmodule
