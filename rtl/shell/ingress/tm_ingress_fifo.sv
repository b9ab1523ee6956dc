// Receive crossing FIFO in block RAM. Only the read side (sys_clk) has an external reset,
// and the write side follows it through a synchronizer, so a reset of the receive logic
// alone leaves the pointers and the frames already queued intact. The read side is held
// until the write side has seen the reset, so a stale write pointer is never taken.
module tm_ingress_fifo #(
  parameter int WIDTH     = 36,
  parameter int ADDR_BITS = 9
) (
  input  logic                 wr_clk,
  output logic                 wr_reset,
  input  logic                 wr_en,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_level,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  output logic                 rd_valid,
  input  logic                 rd_ready,
  output logic [WIDTH-1:0]     rd_data
);
  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] gray);
    logic [ADDR_BITS:0] value;
    value[ADDR_BITS] = gray[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i--) value[i] = value[i+1] ^ gray[i];
    return value;
  endfunction

  // Reset of each side. The writer gets its own synchronizer, one stage longer so that it
  // leaves reset after the pointers, and uses it as a synchronous reset.
  logic rd_reset, wr_side_reset, wr_reset_at_rd;

  tm_reset_sync #(.STAGES(3)) u_wr_reset (.clk(wr_clk), .rst_in(rd_rst),        .rst_out(wr_side_reset));
  tm_reset_sync #(.STAGES(4)) u_writer   (.clk(wr_clk), .rst_in(rd_rst),        .rst_out(wr_reset));
  tm_reset_sync #(.STAGES(3)) u_rd_reset (.clk(rd_clk), .rst_in(wr_side_reset), .rst_out(wr_reset_at_rd));

  assign rd_reset = rd_rst | wr_reset_at_rd;

  // Storage
  logic [ADDR_BITS:0] wr_ptr, rd_ptr;
  logic [ADDR_BITS:0] wr_gray, rd_gray;
  logic               fetch;

  tm_sdpram_dc #(.WIDTH(WIDTH), .DEPTH(1 << ADDR_BITS)) u_ram (
    .wr_clk  (wr_clk),
    .wr_en   (wr_en && !wr_reset),
    .wr_addr (wr_ptr[ADDR_BITS-1:0]),
    .wr_data (wr_data),
    .rd_clk  (rd_clk),
    .rd_en   (fetch),
    .rd_addr (rd_ptr[ADDR_BITS-1:0]),
    .rd_data (rd_data)
  );

  // Write side. The level is registered and lags the write pointer by one cycle, so the
  // writer must add its own writes of the last two cycles.
  (* async_reg = "true" *) logic [ADDR_BITS:0] rd_gray_meta, rd_gray_sync;
  logic [ADDR_BITS:0] rd_ptr_at_wr;

  always_ff @(posedge wr_clk or posedge wr_side_reset) begin
    if (wr_side_reset) begin
      wr_ptr       <= '0;
      wr_gray      <= '0;
      rd_gray_meta <= '0;
      rd_gray_sync <= '0;
      rd_ptr_at_wr <= '0;
      wr_level     <= '0;
    end else begin
      rd_gray_meta <= rd_gray;
      rd_gray_sync <= rd_gray_meta;
      rd_ptr_at_wr <= from_gray(rd_gray_sync);
      wr_level     <= wr_ptr - rd_ptr_at_wr;
      if (wr_en) begin
        wr_ptr  <= wr_ptr + 1'b1;
        wr_gray <= to_gray(wr_ptr + 1'b1);
      end
    end
  end

  // Read side, first word falls through the RAM output register. The empty test is taken
  // from flags registered in the cycle before, one for the current read pointer and one for
  // the next, so the fetch decision is two LUT levels from flops.
  (* async_reg = "true" *) logic [ADDR_BITS:0] wr_gray_meta, wr_gray_sync;
  logic [ADDR_BITS:0] rd_gray_next;
  logic               fetched, filled_here, filled_next;

  assign fetch = (fetched ? filled_next : filled_here) && (!rd_valid || rd_ready) && !rd_reset;

  always_ff @(posedge rd_clk or posedge rd_reset) begin
    if (rd_reset) begin
      rd_ptr       <= '0;
      rd_gray      <= '0;
      rd_gray_next <= to_gray((ADDR_BITS+1)'(1));
      wr_gray_meta <= '0;
      wr_gray_sync <= '0;
      fetched      <= 1'b0;
      filled_here  <= 1'b0;
      filled_next  <= 1'b0;
      rd_valid     <= 1'b0;
    end else begin
      wr_gray_meta <= wr_gray;
      wr_gray_sync <= wr_gray_meta;
      fetched      <= fetch;
      filled_here  <= wr_gray_sync != rd_gray;
      filled_next  <= wr_gray_sync != rd_gray_next;
      if (fetch) begin
        rd_ptr       <= rd_ptr + 1'b1;
        rd_gray      <= rd_gray_next;
        rd_gray_next <= to_gray(rd_ptr + (ADDR_BITS+1)'(2));
        rd_valid     <= 1'b1;
      end else if (rd_ready) begin
        rd_valid <= 1'b0;
      end
    end
  end
endmodule
