// SDRAM pin registers and forwarded clock
module tm_sdram_io (
  input  logic        clk,
  input  logic        rst,
  input  logic        capture_clk,

  input  logic [3:0]  cmd,
  input  logic [1:0]  ba,
  input  logic [11:0] addr,
  input  logic [3:0]  dqm,
  input  logic [31:0] dq_out,
  input  logic        dq_oe,
  output logic [31:0] dq_in,

  output logic        sdram_clk,
  output logic        sdram_cke,
  output logic        sdram_cs_n,
  output logic        sdram_ras_n,
  output logic        sdram_cas_n,
  output logic        sdram_we_n,
  output logic [1:0]  sdram_ba,
  output logic [11:0] sdram_addr,
  output logic [3:0]  sdram_dqm,
  inout  wire  [31:0] sdram_dq
);
  // Command and address flops in the IOLOGIC. The command flops power up as INHIBIT because
  // CKE is high from configuration on and the chip must see no command before its init.
  (* syn_useioff *) logic [2:0]  cmd_pin = 3'b111;
  // Chip select leaves through the fabric and only changes at reset. Its process is kept apart,
  // so that each controller has a flop of its own by its pin.
  logic          select_pin = 1'b1;
  (* syn_useioff *) logic [1:0]  ba_pin;
  (* syn_useioff *) logic [11:0] addr_pin;
  (* syn_useioff *) logic [3:0]  dqm_pin;

  (* keep *) always_ff @(posedge clk) select_pin <= rst ? 1'b1 : cmd[3];

  always_ff @(posedge clk) begin
    cmd_pin    <= rst ? 3'b111 : cmd[2:0];
    ba_pin   <= ba;
    addr_pin <= addr;
    dqm_pin  <= dqm;
  end

  assign sdram_cs_n = select_pin;
  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = cmd_pin;
  assign sdram_ba   = ba_pin;
  assign sdram_addr = addr_pin;
  assign sdram_dqm  = dqm_pin;
  assign sdram_cke  = 1'b1;

  // Write data and enables stay in the fabric because the input flop of the same pin takes
  // the IOLOGIC clock. One enable flop per bit keeps the fanout to the pads low. Each bit has
  // a kept process of its own, because synthesis would merge the enable flops into one.
  logic [31:0] dq_out_pin;
  logic [31:0] dq_oe_pin;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    (* keep *) always_ff @(posedge clk) begin
      dq_out_pin[bit_index] <= dq_out[bit_index];
      dq_oe_pin[bit_index]  <= dq_oe;
    end

    assign sdram_dq[bit_index] = dq_oe_pin[bit_index] ? dq_out_pin[bit_index] : 1'bz;
  end

  // Read data capture and retiming
  (* syn_useioff *) logic [31:0] dq_capture;
  logic [31:0] dq_retime;

  always_ff @(posedge capture_clk) dq_capture <= sdram_dq;
  always_ff @(posedge clk)         dq_retime  <= dq_capture;

  assign dq_in = dq_retime;

  // SDRAM clock is sys_clk inverted, so the chip samples in the middle of our output cycle
  ODDRX1F u_clock_out (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk),
    .RST  (1'b0),
    .Q    (sdram_clk)
  );
endmodule
