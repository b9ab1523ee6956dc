// Directed checks of the DP16KD and MULT18X18D models in the modes the netlist uses
`timescale 1ns/1ps

module models_test;
  logic clock = 0;
  always #5 clock = ~clock;

  int errors = 0;

  task automatic expect_equal(input string what, input logic [35:0] seen, input logic [35:0] wanted);
    if (seen !== wanted) begin
      errors++;
      $display("ERROR: %s reads %h, expected %h", what, seen, wanted);
    end
  endtask

  // Write 9 bits on A, read 18 bits on B
  logic [13:0] mixed_write_address, mixed_read_address;
  logic [8:0]  mixed_write_data;
  logic        mixed_write;
  logic [17:0] mixed_read;

  DP16KD #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(18), .RESETMODE("ASYNC"),
           .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) u_mixed (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(mixed_write_data[8]), .DIA7(mixed_write_data[7]),
    .DIA6(mixed_write_data[6]), .DIA5(mixed_write_data[5]), .DIA4(mixed_write_data[4]),
    .DIA3(mixed_write_data[3]), .DIA2(mixed_write_data[2]), .DIA1(mixed_write_data[1]),
    .DIA0(mixed_write_data[0]),
    .ADA13(mixed_write_address[13]), .ADA12(mixed_write_address[12]), .ADA11(mixed_write_address[11]),
    .ADA10(mixed_write_address[10]), .ADA9(mixed_write_address[9]), .ADA8(mixed_write_address[8]),
    .ADA7(mixed_write_address[7]), .ADA6(mixed_write_address[6]), .ADA5(mixed_write_address[5]),
    .ADA4(mixed_write_address[4]), .ADA3(mixed_write_address[3]), .ADA2(mixed_write_address[2]),
    .ADA1(mixed_write_address[1]), .ADA0(mixed_write_address[0]),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(mixed_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
    .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(mixed_read_address[13]), .ADB12(mixed_read_address[12]), .ADB11(mixed_read_address[11]),
    .ADB10(mixed_read_address[10]), .ADB9(mixed_read_address[9]), .ADB8(mixed_read_address[8]),
    .ADB7(mixed_read_address[7]), .ADB6(mixed_read_address[6]), .ADB5(mixed_read_address[5]),
    .ADB4(mixed_read_address[4]), .ADB3(mixed_read_address[3]), .ADB2(mixed_read_address[2]),
    .ADB1(mixed_read_address[1]), .ADB0(mixed_read_address[0]),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(mixed_read[17]), .DOB16(mixed_read[16]), .DOB15(mixed_read[15]), .DOB14(mixed_read[14]),
    .DOB13(mixed_read[13]), .DOB12(mixed_read[12]), .DOB11(mixed_read[11]), .DOB10(mixed_read[10]),
    .DOB9(mixed_read[9]), .DOB8(mixed_read[8]), .DOB7(mixed_read[7]), .DOB6(mixed_read[6]),
    .DOB5(mixed_read[5]), .DOB4(mixed_read[4]), .DOB3(mixed_read[3]), .DOB2(mixed_read[2]),
    .DOB1(mixed_read[1]), .DOB0(mixed_read[0]));

  // 36 bits, written on A with byte enables in ADA3..ADA0, read on B
  logic [8:0]  wide_write_address, wide_read_address;
  logic [3:0]  wide_enable;
  logic [35:0] wide_write_data, wide_read;
  logic        wide_reset;

  DP16KD #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC")) u_wide (
    .DIA17(wide_write_data[17]), .DIA16(wide_write_data[16]), .DIA15(wide_write_data[15]),
    .DIA14(wide_write_data[14]), .DIA13(wide_write_data[13]), .DIA12(wide_write_data[12]),
    .DIA11(wide_write_data[11]), .DIA10(wide_write_data[10]), .DIA9(wide_write_data[9]),
    .DIA8(wide_write_data[8]), .DIA7(wide_write_data[7]), .DIA6(wide_write_data[6]),
    .DIA5(wide_write_data[5]), .DIA4(wide_write_data[4]), .DIA3(wide_write_data[3]),
    .DIA2(wide_write_data[2]), .DIA1(wide_write_data[1]), .DIA0(wide_write_data[0]),
    .ADA13(wide_write_address[8]), .ADA12(wide_write_address[7]), .ADA11(wide_write_address[6]),
    .ADA10(wide_write_address[5]), .ADA9(wide_write_address[4]), .ADA8(wide_write_address[3]),
    .ADA7(wide_write_address[2]), .ADA6(wide_write_address[1]), .ADA5(wide_write_address[0]),
    .ADA4(1'b0), .ADA3(wide_enable[3]), .ADA2(wide_enable[2]), .ADA1(wide_enable[1]),
    .ADA0(wide_enable[0]),
    .CEA(1'b1), .OCEA(1'b0), .CLKA(clock), .WEA(1'b1), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(wide_read[17]), .DOA16(wide_read[16]), .DOA15(wide_read[15]), .DOA14(wide_read[14]),
    .DOA13(wide_read[13]), .DOA12(wide_read[12]), .DOA11(wide_read[11]), .DOA10(wide_read[10]),
    .DOA9(wide_read[9]), .DOA8(wide_read[8]), .DOA7(wide_read[7]), .DOA6(wide_read[6]),
    .DOA5(wide_read[5]), .DOA4(wide_read[4]), .DOA3(wide_read[3]), .DOA2(wide_read[2]),
    .DOA1(wide_read[1]), .DOA0(wide_read[0]),
    .DIB17(wide_write_data[35]), .DIB16(wide_write_data[34]), .DIB15(wide_write_data[33]),
    .DIB14(wide_write_data[32]), .DIB13(wide_write_data[31]), .DIB12(wide_write_data[30]),
    .DIB11(wide_write_data[29]), .DIB10(wide_write_data[28]), .DIB9(wide_write_data[27]),
    .DIB8(wide_write_data[26]), .DIB7(wide_write_data[25]), .DIB6(wide_write_data[24]),
    .DIB5(wide_write_data[23]), .DIB4(wide_write_data[22]), .DIB3(wide_write_data[21]),
    .DIB2(wide_write_data[20]), .DIB1(wide_write_data[19]), .DIB0(wide_write_data[18]),
    .ADB13(wide_read_address[8]), .ADB12(wide_read_address[7]), .ADB11(wide_read_address[6]),
    .ADB10(wide_read_address[5]), .ADB9(wide_read_address[4]), .ADB8(wide_read_address[3]),
    .ADB7(wide_read_address[2]), .ADB6(wide_read_address[1]), .ADB5(wide_read_address[0]),
    .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0), .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(wide_reset),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(wide_read[35]), .DOB16(wide_read[34]), .DOB15(wide_read[33]), .DOB14(wide_read[32]),
    .DOB13(wide_read[31]), .DOB12(wide_read[30]), .DOB11(wide_read[29]), .DOB10(wide_read[28]),
    .DOB9(wide_read[27]), .DOB8(wide_read[26]), .DOB7(wide_read[25]), .DOB6(wide_read[24]),
    .DOB5(wide_read[23]), .DOB4(wide_read[22]), .DOB3(wide_read[21]), .DOB2(wide_read[20]),
    .DOB1(wide_read[19]), .DOB0(wide_read[18]));

  // 4 bits on both ports
  logic [11:0] nibble_address;
  logic [3:0]  nibble_write_data, nibble_read;
  logic        nibble_write;

  DP16KD #(.DATA_WIDTH_A(4), .DATA_WIDTH_B(4), .RESETMODE("ASYNC"),
           .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) u_nibble (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0),
    .DIA4(1'b0), .DIA3(nibble_write_data[3]), .DIA2(nibble_write_data[2]),
    .DIA1(nibble_write_data[1]), .DIA0(nibble_write_data[0]),
    .ADA13(nibble_address[11]), .ADA12(nibble_address[10]), .ADA11(nibble_address[9]),
    .ADA10(nibble_address[8]), .ADA9(nibble_address[7]), .ADA8(nibble_address[6]),
    .ADA7(nibble_address[5]), .ADA6(nibble_address[4]), .ADA5(nibble_address[3]),
    .ADA4(nibble_address[2]), .ADA3(nibble_address[1]), .ADA2(nibble_address[0]),
    .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(nibble_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(), .DOA2(), .DOA1(), .DOA0(),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
    .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(nibble_address[11]), .ADB12(nibble_address[10]), .ADB11(nibble_address[9]),
    .ADB10(nibble_address[8]), .ADB9(nibble_address[7]), .ADB8(nibble_address[6]),
    .ADB7(nibble_address[5]), .ADB6(nibble_address[4]), .ADB5(nibble_address[3]),
    .ADB4(nibble_address[2]), .ADB3(nibble_address[1]), .ADB2(nibble_address[0]),
    .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b1), .OCEB(1'b1), .CLKB(clock), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(nibble_read[3]), .DOB2(nibble_read[2]),
    .DOB1(nibble_read[1]), .DOB0(nibble_read[0]));

  // 4 bits on A beside an idle port B at 18, as synthesis leaves a single-port block
  logic [11:0] single_address;
  logic [3:0]  single_write_data, single_read;
  logic        single_write;

  DP16KD #(.DATA_WIDTH_A(4), .DATA_WIDTH_B(18), .RESETMODE("ASYNC"),
           .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) u_single (
    .DIA17(1'b0), .DIA16(1'b0), .DIA15(1'b0), .DIA14(1'b0), .DIA13(1'b0), .DIA12(1'b0),
    .DIA11(1'b0), .DIA10(1'b0), .DIA9(1'b0), .DIA8(1'b0), .DIA7(1'b0), .DIA6(1'b0), .DIA5(1'b0),
    .DIA4(1'b0), .DIA3(single_write_data[3]), .DIA2(single_write_data[2]),
    .DIA1(single_write_data[1]), .DIA0(single_write_data[0]),
    .ADA13(single_address[11]), .ADA12(single_address[10]), .ADA11(single_address[9]),
    .ADA10(single_address[8]), .ADA9(single_address[7]), .ADA8(single_address[6]),
    .ADA7(single_address[5]), .ADA6(single_address[4]), .ADA5(single_address[3]),
    .ADA4(single_address[2]), .ADA3(single_address[1]), .ADA2(single_address[0]),
    .ADA1(1'b0), .ADA0(1'b0),
    .CEA(1'b1), .OCEA(1'b1), .CLKA(clock), .WEA(single_write), .RSTA(1'b0),
    .CSA2(1'b0), .CSA1(1'b0), .CSA0(1'b0),
    .DOA17(), .DOA16(), .DOA15(), .DOA14(), .DOA13(), .DOA12(), .DOA11(), .DOA10(), .DOA9(),
    .DOA8(), .DOA7(), .DOA6(), .DOA5(), .DOA4(), .DOA3(single_read[3]), .DOA2(single_read[2]),
    .DOA1(single_read[1]), .DOA0(single_read[0]),
    .DIB17(1'b0), .DIB16(1'b0), .DIB15(1'b0), .DIB14(1'b0), .DIB13(1'b0), .DIB12(1'b0),
    .DIB11(1'b0), .DIB10(1'b0), .DIB9(1'b0), .DIB8(1'b0), .DIB7(1'b0), .DIB6(1'b0), .DIB5(1'b0),
    .DIB4(1'b0), .DIB3(1'b0), .DIB2(1'b0), .DIB1(1'b0), .DIB0(1'b0),
    .ADB13(1'b0), .ADB12(1'b0), .ADB11(1'b0), .ADB10(1'b0), .ADB9(1'b0), .ADB8(1'b0),
    .ADB7(1'b0), .ADB6(1'b0), .ADB5(1'b0), .ADB4(1'b0), .ADB3(1'b0), .ADB2(1'b0),
    .ADB1(1'b0), .ADB0(1'b0),
    .CEB(1'b0), .OCEB(1'b0), .CLKB(1'b0), .WEB(1'b0), .RSTB(1'b0),
    .CSB2(1'b0), .CSB1(1'b0), .CSB0(1'b0),
    .DOB17(), .DOB16(), .DOB15(), .DOB14(), .DOB13(), .DOB12(), .DOB11(), .DOB10(), .DOB9(),
    .DOB8(), .DOB7(), .DOB6(), .DOB5(), .DOB4(), .DOB3(), .DOB2(), .DOB1(), .DOB0());

  // Multiplier
  logic [17:0] factor_a, factor_b;
  logic        signed_a, signed_b;
  logic [35:0] product;

  MULT18X18D u_mult (
    .A17(factor_a[17]), .A16(factor_a[16]), .A15(factor_a[15]), .A14(factor_a[14]),
    .A13(factor_a[13]), .A12(factor_a[12]), .A11(factor_a[11]), .A10(factor_a[10]),
    .A9(factor_a[9]), .A8(factor_a[8]), .A7(factor_a[7]), .A6(factor_a[6]), .A5(factor_a[5]),
    .A4(factor_a[4]), .A3(factor_a[3]), .A2(factor_a[2]), .A1(factor_a[1]), .A0(factor_a[0]),
    .B17(factor_b[17]), .B16(factor_b[16]), .B15(factor_b[15]), .B14(factor_b[14]),
    .B13(factor_b[13]), .B12(factor_b[12]), .B11(factor_b[11]), .B10(factor_b[10]),
    .B9(factor_b[9]), .B8(factor_b[8]), .B7(factor_b[7]), .B6(factor_b[6]), .B5(factor_b[5]),
    .B4(factor_b[4]), .B3(factor_b[3]), .B2(factor_b[2]), .B1(factor_b[1]), .B0(factor_b[0]),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P35(product[35]), .P34(product[34]), .P33(product[33]), .P32(product[32]),
    .P31(product[31]), .P30(product[30]), .P29(product[29]), .P28(product[28]),
    .P27(product[27]), .P26(product[26]), .P25(product[25]), .P24(product[24]),
    .P23(product[23]), .P22(product[22]), .P21(product[21]), .P20(product[20]),
    .P19(product[19]), .P18(product[18]), .P17(product[17]), .P16(product[16]),
    .P15(product[15]), .P14(product[14]), .P13(product[13]), .P12(product[12]),
    .P11(product[11]), .P10(product[10]), .P9(product[9]), .P8(product[8]), .P7(product[7]),
    .P6(product[6]), .P5(product[5]), .P4(product[4]), .P3(product[3]), .P2(product[2]),
    .P1(product[1]), .P0(product[0]));

  initial begin
    mixed_write = 0;
    mixed_write_address = '0;
    mixed_read_address = '0;
    mixed_write_data = '0;
    wide_enable = '0;
    wide_write_address = '0;
    wide_read_address = '0;
    wide_write_data = '0;
    wide_reset = 0;
    nibble_write = 0;
    nibble_address = '0;
    nibble_write_data = '0;
    single_write = 0;
    single_address = '0;
    single_write_data = '0;
    @(negedge clock);

    // Two 9-bit words make one 18-bit word, the even address in the low half
    mixed_write = 1;
    mixed_write_address = {10'd37, 1'b0, 3'b000};
    mixed_write_data = 9'h1A5;
    @(negedge clock);
    mixed_write_address = {10'd37, 1'b1, 3'b000};
    mixed_write_data = 9'h0C3;
    @(negedge clock);
    mixed_write = 0;
    mixed_read_address = {10'd37, 4'b0000};
    @(negedge clock);
    expect_equal("18-bit read of two 9-bit writes", 36'(mixed_read), 36'({9'h0C3, 9'h1A5}));

    // Byte enables of the 36-bit port
    wide_write_address = 9'd300;
    wide_write_data = 36'h123456789;
    wide_enable = 4'b1111;
    @(negedge clock);
    wide_write_data = 36'hFEDCBA987;
    wide_enable = 4'b0100;
    @(negedge clock);
    wide_enable = 4'b0000;
    wide_read_address = 9'd300;
    @(negedge clock);
    expect_equal("36-bit read after a write of byte 2", wide_read, 36'h125C96789);
    wide_reset = 1;
    #1;
    expect_equal("36-bit output in reset", wide_read, 36'h0);
    wide_reset = 0;

    // Neighbouring nibbles stay apart, and a write returns the old nibble on its own port
    nibble_write = 1;
    for (int n = 0; n < 8; n++) begin
      nibble_address = 12'(n + 100);
      nibble_write_data = 4'(n + 3);
      @(negedge clock);
    end
    nibble_write = 0;
    for (int n = 0; n < 8; n++) begin
      nibble_address = 12'(n + 100);
      @(negedge clock);
      expect_equal($sformatf("nibble %0d", n + 100), 36'(nibble_read), 36'(n + 3));
    end

    // Port A alone on a block whose port B is left at 18 bits
    single_write = 1;
    for (int n = 0; n < 8; n++) begin
      single_address = 12'(4 * n + 1);
      single_write_data = 4'(15 - n);
      @(negedge clock);
    end
    single_write = 0;
    for (int n = 0; n < 8; n++) begin
      single_address = 12'(4 * n + 1);
      @(negedge clock);
      expect_equal($sformatf("single-port nibble %0d", 4 * n + 1), 36'(single_read), 36'(15 - n));
    end

    // Unsigned and signed products
    factor_a = 18'd1518;
    factor_b = 18'd1024;
    signed_a = 0;
    signed_b = 0;
    #1;
    expect_equal("1518 * 1024", product, 36'd1554432);
    factor_a = 18'h3FFFF;
    factor_b = 18'd3;
    #1;
    expect_equal("unsigned 0x3ffff * 3", product, 36'h3FFFF * 3);
    signed_a = 1;
    signed_b = 1;
    #1;
    expect_equal("signed -1 * 3", product, -36'sd3);

    if (errors == 0) $display("MODELS PASS");
    else $display("MODELS FAIL with %0d errors", errors);
    $finish;
  end
endmodule
