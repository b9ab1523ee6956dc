// Behavioural DP16KD for netlist simulation, covering the modes that synth_ecp5 maps to
// The primitive keeps every port and parameter so that the netlist binds, used or not, and
// its string parameters are compared at their own widths
/* verilator lint_off UNUSEDSIGNAL */
/* verilator lint_off UNUSEDPARAM */
/* verilator lint_off WIDTHEXPAND */
module DP16KD (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA, CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB, CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);
  parameter DATA_WIDTH_A = 18;
  parameter DATA_WIDTH_B = 18;
  parameter REGMODE_A = "NOREG";
  parameter REGMODE_B = "NOREG";
  parameter RESETMODE = "SYNC";
  parameter ASYNC_RESET_RELEASE = "SYNC";
  parameter CSDECODE_A = "0b000";
  parameter CSDECODE_B = "0b000";
  parameter WRITEMODE_A = "NORMAL";
  parameter WRITEMODE_B = "NORMAL";
  parameter CLKAMUX = "CLKA";
  parameter CLKBMUX = "CLKB";
  parameter GSR = "ENABLED";
  parameter INIT_DATA = "STATIC";
  parameter WID = 0;
  parameter INITVAL_00 = 320'h0, INITVAL_01 = 320'h0, INITVAL_02 = 320'h0, INITVAL_03 = 320'h0;
  parameter INITVAL_04 = 320'h0, INITVAL_05 = 320'h0, INITVAL_06 = 320'h0, INITVAL_07 = 320'h0;
  parameter INITVAL_08 = 320'h0, INITVAL_09 = 320'h0, INITVAL_0A = 320'h0, INITVAL_0B = 320'h0;
  parameter INITVAL_0C = 320'h0, INITVAL_0D = 320'h0, INITVAL_0E = 320'h0, INITVAL_0F = 320'h0;
  parameter INITVAL_10 = 320'h0, INITVAL_11 = 320'h0, INITVAL_12 = 320'h0, INITVAL_13 = 320'h0;
  parameter INITVAL_14 = 320'h0, INITVAL_15 = 320'h0, INITVAL_16 = 320'h0, INITVAL_17 = 320'h0;
  parameter INITVAL_18 = 320'h0, INITVAL_19 = 320'h0, INITVAL_1A = 320'h0, INITVAL_1B = 320'h0;
  parameter INITVAL_1C = 320'h0, INITVAL_1D = 320'h0, INITVAL_1E = 320'h0, INITVAL_1F = 320'h0;
  parameter INITVAL_20 = 320'h0, INITVAL_21 = 320'h0, INITVAL_22 = 320'h0, INITVAL_23 = 320'h0;
  parameter INITVAL_24 = 320'h0, INITVAL_25 = 320'h0, INITVAL_26 = 320'h0, INITVAL_27 = 320'h0;
  parameter INITVAL_28 = 320'h0, INITVAL_29 = 320'h0, INITVAL_2A = 320'h0, INITVAL_2B = 320'h0;
  parameter INITVAL_2C = 320'h0, INITVAL_2D = 320'h0, INITVAL_2E = 320'h0, INITVAL_2F = 320'h0;
  parameter INITVAL_30 = 320'h0, INITVAL_31 = 320'h0, INITVAL_32 = 320'h0, INITVAL_33 = 320'h0;
  parameter INITVAL_34 = 320'h0, INITVAL_35 = 320'h0, INITVAL_36 = 320'h0, INITVAL_37 = 320'h0;
  parameter INITVAL_38 = 320'h0, INITVAL_39 = 320'h0, INITVAL_3A = 320'h0, INITVAL_3B = 320'h0;
  parameter INITVAL_3C = 320'h0, INITVAL_3D = 320'h0, INITVAL_3E = 320'h0, INITVAL_3F = 320'h0;

  // Unsupported options
  initial begin
    if (REGMODE_A != "NOREG" || REGMODE_B != "NOREG")
      $fatal(1, "%m: DP16KD model supports REGMODE NOREG only");
    if (CSDECODE_A != "0b000" || CSDECODE_B != "0b000")
      $fatal(1, "%m: DP16KD model supports CSDECODE 0b000 only");
    if ((DATA_WIDTH_A == 36) != (DATA_WIDTH_B == 36))
      $fatal(1, "%m: DP16KD model needs both ports at width 36 for the 36-bit mode");
    if (!(DATA_WIDTH_A inside {1, 2, 4, 9, 18, 36}) || !(DATA_WIDTH_B inside {1, 2, 4, 9, 18, 36}))
      $fatal(1, "%m: DP16KD width %0d/%0d", DATA_WIDTH_A, DATA_WIDTH_B);
    if (DATA_WIDTH_A < 9 && DATA_WIDTH_B < 9 && DATA_WIDTH_A != DATA_WIDTH_B)
      $fatal(1, "%m: DP16KD model cannot mix width %0d with %0d", DATA_WIDTH_A, DATA_WIDTH_B);
  end

  // Synthesis leaves the unused port of a single-port block at width 18 beside a narrow port,
  // so that mix is accepted. We do not know how the device orders narrow words inside an
  // 18-bit row, so the run stops once both ports of such a block have been enabled.
  localparam bit MIXED = (DATA_WIDTH_A < 9) != (DATA_WIDTH_B < 9);
  bit used_a = 0;
  bit used_b = 0;

  always @(posedge CLKA) if (MIXED && CEA === 1'b1) used_a <= 1;
  always @(posedge CLKB) if (MIXED && CEB === 1'b1) used_b <= 1;
  always @(used_a or used_b)
    if (used_a && used_b)
      $fatal(1, "%m: DP16KD model cannot use both ports at widths %0d and %0d", DATA_WIDTH_A, DATA_WIDTH_B);

  // Storage
  // Rows of 18 bits: a 9-bit word is one half of a row, and a 36-bit word takes two rows. The
  // narrow widths use only the 16 data bits of a row.
  localparam logic [20479:0] INIT_ALL = {
      INITVAL_3F, INITVAL_3E, INITVAL_3D, INITVAL_3C, INITVAL_3B, INITVAL_3A, INITVAL_39, INITVAL_38,
      INITVAL_37, INITVAL_36, INITVAL_35, INITVAL_34, INITVAL_33, INITVAL_32, INITVAL_31, INITVAL_30,
      INITVAL_2F, INITVAL_2E, INITVAL_2D, INITVAL_2C, INITVAL_2B, INITVAL_2A, INITVAL_29, INITVAL_28,
      INITVAL_27, INITVAL_26, INITVAL_25, INITVAL_24, INITVAL_23, INITVAL_22, INITVAL_21, INITVAL_20,
      INITVAL_1F, INITVAL_1E, INITVAL_1D, INITVAL_1C, INITVAL_1B, INITVAL_1A, INITVAL_19, INITVAL_18,
      INITVAL_17, INITVAL_16, INITVAL_15, INITVAL_14, INITVAL_13, INITVAL_12, INITVAL_11, INITVAL_10,
      INITVAL_0F, INITVAL_0E, INITVAL_0D, INITVAL_0C, INITVAL_0B, INITVAL_0A, INITVAL_09, INITVAL_08,
      INITVAL_07, INITVAL_06, INITVAL_05, INITVAL_04, INITVAL_03, INITVAL_02, INITVAL_01, INITVAL_00};

  // Both ports write the array from their own clocks, as the true dual-port block does
  /* verilator lint_off MULTIDRIVEN */
  logic [17:0] memory [0:1023];
  /* verilator lint_on MULTIDRIVEN */

  initial for (int row = 0; row < 1024; row++) memory[row] = INIT_ALL[row * 20 +: 18];

  function automatic int data_bit(input int index);
    return index < 8 ? index : index + 1;
  endfunction

  // Port access
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};
  wire [17:0] write_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] write_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire select_a = {CSA2, CSA1, CSA0} == 3'b000;
  wire select_b = {CSB2, CSB1, CSB0} == 3'b000;

  logic [17:0] read_a, read_b;

  function automatic logic [35:0] read_word(input int width, input logic [13:0] address);
    logic [35:0] word;
    int index, row, first;
    word = '0;
    case (width)
      36: word = {memory[{address[13:5], 1'b1}], memory[{address[13:5], 1'b0}]};
      18: word[17:0] = memory[address[13:4]];
      9:  word[8:0] = memory[address[13:4]][address[3] * 9 +: 9];
      default: begin
        index = int'(address) >> $clog2(width);
        row = index / (16 / width);
        first = (index % (16 / width)) * width;
        for (int i = 0; i < width; i++) word[i] = memory[row][data_bit(first + i)];
      end
    endcase
    return word;
  endfunction

  // Writes go in with nonblocking assignments, so a read on the other port in the same time
  // step returns the old word, as in the RTL memories.
  task automatic write_word(input int width, input logic [13:0] address, input logic [35:0] word);
    int index, row, first;
    case (width)
      36: begin
        for (int b = 0; b < 4; b++)
          if (address[b]) begin
            if (b < 2) memory[{address[13:5], 1'b0}][b * 9 +: 9] <= word[b * 9 +: 9];
            else       memory[{address[13:5], 1'b1}][(b - 2) * 9 +: 9] <= word[b * 9 +: 9];
          end
      end
      18: begin
        if (address[0]) memory[address[13:4]][8:0]  <= word[8:0];
        if (address[1]) memory[address[13:4]][17:9] <= word[17:9];
      end
      9: memory[address[13:4]][address[3] * 9 +: 9] <= word[8:0];
      default: begin
        index = int'(address) >> $clog2(width);
        row = index / (16 / width);
        first = (index % (16 / width)) * width;
        for (int i = 0; i < width; i++) memory[row][data_bit(first + i)] <= word[i];
      end
    endcase
  endtask

  // In the 36-bit mode port A writes through both data buses and port B reads into both
  localparam bit WIDE = DATA_WIDTH_A == 36;

  always @(posedge clock_a) begin
    if (CEA && select_a && WEA)
      write_word(DATA_WIDTH_A, address_a, WIDE ? {write_b, write_a} : {18'b0, write_a});
  end

  always @(posedge clock_b) begin
    if (!WIDE && CEB && select_b && WEB)
      write_word(DATA_WIDTH_B, address_b, {18'b0, write_b});
  end

  // Output latches
  // The reset only enters the event list in ASYNC mode. In SYNC mode it is sampled at the
  // clock edge like any other input.
  logic [17:0] read_low;
  wire reset_event_a = RESETMODE == "ASYNC" && RSTA;
  wire reset_event_b = RESETMODE == "ASYNC" && RSTB;

  always @(posedge clock_a or posedge reset_event_a) begin
    logic [35:0] word;
    if (RSTA) read_a <= '0;
    else if (!WIDE && CEA && select_a) begin
      word = read_word(DATA_WIDTH_A, address_a);
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE") read_a <= word[17:0];
      else if (WRITEMODE_A == "WRITETHROUGH")       read_a <= write_a;
    end
  end

  always @(posedge clock_b or posedge reset_event_b) begin
    logic [35:0] word;
    if (RSTB) begin
      read_b <= '0;
      read_low <= '0;
    end else if (CEB && select_b) begin
      word = read_word(WIDE ? 36 : DATA_WIDTH_B, address_b);
      if (WIDE) {read_b, read_low} <= word;
      else if (!WEB || WRITEMODE_B == "READBEFOREWRITE") read_b <= word[17:0];
      else if (WRITEMODE_B == "WRITETHROUGH")             read_b <= write_b;
    end
  end

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = WIDE ? read_low : read_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = read_b;
endmodule
