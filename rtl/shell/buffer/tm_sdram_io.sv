// SDRAM pin registers and forwarded clock
module tm_sdram_io (
  input  logic        clk,
  input  logic        rst,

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
  (* syn_useioff *) logic        select_pin = 1'b1;
  (* syn_useioff *) logic [1:0]  ba_pin;
  (* syn_useioff *) logic [11:0] addr_pin;
  (* syn_useioff *) logic [3:0]  dqm_pin;

  always_ff @(posedge clk) begin
    cmd_pin  <= rst ? 3'b111 : cmd[2:0];
    ba_pin   <= ba;
    addr_pin <= addr;
    dqm_pin  <= dqm;
  end

  // Chip select has a kept process of its own, because synthesis would otherwise merge the
  // flops of the two controllers into one, which cannot sit in both pads.
  (* keep *) always_ff @(posedge clk) select_pin <= rst ? 1'b1 : cmd[3];

  assign sdram_cs_n = select_pin;
  assign {sdram_ras_n, sdram_cas_n, sdram_we_n} = cmd_pin;
  assign sdram_ba   = ba_pin;
  assign sdram_addr = addr_pin;
  assign sdram_dqm  = dqm_pin;
  assign sdram_cke  = 1'b1;

  // Data pins
  // Every bit has its own OREG, TSREG and IREG in the IOLOGIC of its pad, all on clk. The
  // three share the IOLOGIC's one reset and one clock enable, so none of them may have either.
  // The TSREG holds the pad's active-low T with no logic after it, or it would not be packed.
  // Its init value becomes TSREG.REGSET SET, which keeps the bus released from configuration,
  // and in reset the controller's enable is already low. Each bit has a kept process, because
  // synthesis would merge the 32 enable flops into one.
  (* syn_useioff *) logic [31:0] dq_out_pin;
  (* syn_useioff *) logic [31:0] dq_float_pin = '1;
  (* syn_useioff *) logic [31:0] dq_capture;
  logic [31:0] dq_pad;
  logic [31:0] dq_retime;

  for (genvar bit_index = 0; bit_index < 32; bit_index++) begin : g_dq
    (* keep *) always_ff @(posedge clk) begin
      dq_out_pin[bit_index]   <= dq_out[bit_index];
      dq_float_pin[bit_index] <= !dq_oe;
    end

    TRELLIS_IO #(.DIR("BIDIR")) u_pad (
      .B (sdram_dq[bit_index]),
      .I (dq_out_pin[bit_index]),
      .T (dq_float_pin[bit_index]),
      .O (dq_pad[bit_index])
    );
  end

  // Read capture and retiming
  always_ff @(posedge clk) begin
    dq_capture <= dq_pad;
    dq_retime  <= dq_capture;
  end

  assign dq_in = dq_retime;

  // SDRAM clock is clk inverted, so the chip samples in the middle of our output cycle
  ODDRX1F u_clock_out (
    .D0   (1'b0),
    .D1   (1'b1),
    .SCLK (clk),
    .RST  (1'b0),
    .Q    (sdram_clk)
  );
endmodule
