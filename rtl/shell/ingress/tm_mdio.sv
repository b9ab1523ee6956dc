// Clause 22 MDIO master for the two PHYs, one register access at a time
module tm_mdio (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic        read,
  input  logic [4:0]  phy,
  input  logic [4:0]  register,
  input  logic [15:0] wdata,
  output logic        busy,
  output logic [15:0] rdata,

  output logic        mdc,
  output logic        mdio_o,
  output logic        mdio_oe,
  input  logic        mdio_i
);
  // MDC is clk / 64, under the 2.5 MHz limit at 125 MHz.
  logic [5:0]  phase;
  logic [6:0]  bit_index;
  logic [63:0] frame;
  logic        reading;
  logic        mdio_in;

  tm_sync_bit u_mdio_sync (.clk(clk), .rst(rst), .in(mdio_i), .out(mdio_in));

  always_ff @(posedge clk) begin
    if (rst) begin
      phase     <= '0;
      mdc       <= 1'b0;
      busy      <= 1'b0;
      mdio_o    <= 1'b1;
      mdio_oe   <= 1'b0;
      bit_index <= '0;
      rdata     <= '0;
      reading   <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      mdc   <= phase == 6'd31 ? 1'b1 : (phase == 6'd63 ? 1'b0 : mdc);

      if (!busy && start) begin
        busy      <= 1'b1;
        reading   <= read;
        bit_index <= '0;
        frame     <= {32'hFFFF_FFFF, 2'b01, read ? 2'b10 : 2'b01, phy, register,
                      read ? 2'b00 : 2'b10, read ? 16'd0 : wdata};
      end

      // Bits change after the falling edge, read data is taken just before the rising edge
      if (busy && phase == 6'd63) begin
        if (bit_index == 7'd64) begin
          busy    <= 1'b0;
          mdio_oe <= 1'b0;
          mdio_o  <= 1'b1;
        end else begin
          mdio_o    <= frame[63];
          mdio_oe   <= !(reading && bit_index >= 7'd46);
          frame     <= {frame[62:0], 1'b0};
          bit_index <= bit_index + 1'b1;
        end
      end

      if (busy && reading && phase == 6'd30 && bit_index >= 7'd49)
        rdata <= {rdata[14:0], mdio_in};
    end
  end
endmodule
