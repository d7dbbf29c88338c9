`timescale 1ps/1ps
module DP16KD #(
  parameter DATA_WIDTH_A = 18,
  parameter DATA_WIDTH_B = 18,
  parameter REGMODE_A = "NOREG",
  parameter REGMODE_B = "NOREG",
  parameter RESETMODE = "SYNC",
  parameter ASYNC_RESET_RELEASE = "SYNC",
  parameter CSDECODE_A = "0b000",
  parameter CSDECODE_B = "0b000",
  parameter WRITEMODE_A = "NORMAL",
  parameter WRITEMODE_B = "NORMAL",
  parameter CLKAMUX = "CLKA",
  parameter CLKBMUX = "CLKB",
  parameter GSR = "ENABLED",
  parameter INIT_DATA = "STATIC",
  parameter WID = 0,
  parameter INITVAL_00 = 320'h0,
  parameter INITVAL_01 = 320'h0,
  parameter INITVAL_02 = 320'h0,
  parameter INITVAL_03 = 320'h0,
  parameter INITVAL_04 = 320'h0,
  parameter INITVAL_05 = 320'h0,
  parameter INITVAL_06 = 320'h0,
  parameter INITVAL_07 = 320'h0,
  parameter INITVAL_08 = 320'h0,
  parameter INITVAL_09 = 320'h0,
  parameter INITVAL_0A = 320'h0,
  parameter INITVAL_0B = 320'h0,
  parameter INITVAL_0C = 320'h0,
  parameter INITVAL_0D = 320'h0,
  parameter INITVAL_0E = 320'h0,
  parameter INITVAL_0F = 320'h0,
  parameter INITVAL_10 = 320'h0,
  parameter INITVAL_11 = 320'h0,
  parameter INITVAL_12 = 320'h0,
  parameter INITVAL_13 = 320'h0,
  parameter INITVAL_14 = 320'h0,
  parameter INITVAL_15 = 320'h0,
  parameter INITVAL_16 = 320'h0,
  parameter INITVAL_17 = 320'h0,
  parameter INITVAL_18 = 320'h0,
  parameter INITVAL_19 = 320'h0,
  parameter INITVAL_1A = 320'h0,
  parameter INITVAL_1B = 320'h0,
  parameter INITVAL_1C = 320'h0,
  parameter INITVAL_1D = 320'h0,
  parameter INITVAL_1E = 320'h0,
  parameter INITVAL_1F = 320'h0,
  parameter INITVAL_20 = 320'h0,
  parameter INITVAL_21 = 320'h0,
  parameter INITVAL_22 = 320'h0,
  parameter INITVAL_23 = 320'h0,
  parameter INITVAL_24 = 320'h0,
  parameter INITVAL_25 = 320'h0,
  parameter INITVAL_26 = 320'h0,
  parameter INITVAL_27 = 320'h0,
  parameter INITVAL_28 = 320'h0,
  parameter INITVAL_29 = 320'h0,
  parameter INITVAL_2A = 320'h0,
  parameter INITVAL_2B = 320'h0,
  parameter INITVAL_2C = 320'h0,
  parameter INITVAL_2D = 320'h0,
  parameter INITVAL_2E = 320'h0,
  parameter INITVAL_2F = 320'h0,
  parameter INITVAL_30 = 320'h0,
  parameter INITVAL_31 = 320'h0,
  parameter INITVAL_32 = 320'h0,
  parameter INITVAL_33 = 320'h0,
  parameter INITVAL_34 = 320'h0,
  parameter INITVAL_35 = 320'h0,
  parameter INITVAL_36 = 320'h0,
  parameter INITVAL_37 = 320'h0,
  parameter INITVAL_38 = 320'h0,
  parameter INITVAL_39 = 320'h0,
  parameter INITVAL_3A = 320'h0,
  parameter INITVAL_3B = 320'h0,
  parameter INITVAL_3C = 320'h0,
  parameter INITVAL_3D = 320'h0,
  parameter INITVAL_3E = 320'h0,
  parameter INITVAL_3F = 320'h0
) (
  input  DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0,
  input  ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0,
  input  CEA, OCEA, CLKA, WEA, RSTA,
  input  CSA2, CSA1, CSA0,
  output DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0,
  input  DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0,
  input  ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0,
  input  CEB, OCEB, CLKB, WEB, RSTB,
  input  CSB2, CSB1, CSB0,
  output DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0
);

  // 1,024 rows of 18 bits. A 9-bit word is half a row, address bit 3 picking the upper half,
  // and a 36-bit word is an even row (bits 17:0) with the odd row above it (bits 35:18).
  reg [17:0] rows [0:1023];

  wire [17:0] data_in_a = {DIA17, DIA16, DIA15, DIA14, DIA13, DIA12, DIA11, DIA10, DIA9, DIA8, DIA7, DIA6, DIA5, DIA4, DIA3, DIA2, DIA1, DIA0};
  wire [17:0] data_in_b = {DIB17, DIB16, DIB15, DIB14, DIB13, DIB12, DIB11, DIB10, DIB9, DIB8, DIB7, DIB6, DIB5, DIB4, DIB3, DIB2, DIB1, DIB0};
  wire [13:0] address_a = {ADA13, ADA12, ADA11, ADA10, ADA9, ADA8, ADA7, ADA6, ADA5, ADA4, ADA3, ADA2, ADA1, ADA0};
  wire [13:0] address_b = {ADB13, ADB12, ADB11, ADB10, ADB9, ADB8, ADB7, ADB6, ADB5, ADB4, ADB3, ADB2, ADB1, ADB0};

  // a 36-bit port A is the write side and a 36-bit port B the read side of a pseudo dual port
  localparam WIDE = DATA_WIDTH_A == 36;

  function automatic [2:0] decode(input [39:0] text);
    decode = {text[23:16] == "1", text[15:8] == "1", text[7:0] == "1"};
  endfunction

  wire clock_a = CLKAMUX == "INV" ? ~CLKA : CLKA;
  wire clock_b = CLKBMUX == "INV" ? ~CLKB : CLKB;
  wire access_a = CEA && {CSA2, CSA1, CSA0} == decode(CSDECODE_A);
  wire access_b = CEB && {CSB2, CSB1, CSB0} == decode(CSDECODE_B);

  task automatic load(input integer block, input [319:0] value);
    integer word;
    for (word = 0; word < 16; word = word + 1)
      rows[block * 16 + word] = value[word * 20 +: 18];
  endtask

  initial begin
    load(0, INITVAL_00);
    load(1, INITVAL_01);
    load(2, INITVAL_02);
    load(3, INITVAL_03);
    load(4, INITVAL_04);
    load(5, INITVAL_05);
    load(6, INITVAL_06);
    load(7, INITVAL_07);
    load(8, INITVAL_08);
    load(9, INITVAL_09);
    load(10, INITVAL_0A);
    load(11, INITVAL_0B);
    load(12, INITVAL_0C);
    load(13, INITVAL_0D);
    load(14, INITVAL_0E);
    load(15, INITVAL_0F);
    load(16, INITVAL_10);
    load(17, INITVAL_11);
    load(18, INITVAL_12);
    load(19, INITVAL_13);
    load(20, INITVAL_14);
    load(21, INITVAL_15);
    load(22, INITVAL_16);
    load(23, INITVAL_17);
    load(24, INITVAL_18);
    load(25, INITVAL_19);
    load(26, INITVAL_1A);
    load(27, INITVAL_1B);
    load(28, INITVAL_1C);
    load(29, INITVAL_1D);
    load(30, INITVAL_1E);
    load(31, INITVAL_1F);
    load(32, INITVAL_20);
    load(33, INITVAL_21);
    load(34, INITVAL_22);
    load(35, INITVAL_23);
    load(36, INITVAL_24);
    load(37, INITVAL_25);
    load(38, INITVAL_26);
    load(39, INITVAL_27);
    load(40, INITVAL_28);
    load(41, INITVAL_29);
    load(42, INITVAL_2A);
    load(43, INITVAL_2B);
    load(44, INITVAL_2C);
    load(45, INITVAL_2D);
    load(46, INITVAL_2E);
    load(47, INITVAL_2F);
    load(48, INITVAL_30);
    load(49, INITVAL_31);
    load(50, INITVAL_32);
    load(51, INITVAL_33);
    load(52, INITVAL_34);
    load(53, INITVAL_35);
    load(54, INITVAL_36);
    load(55, INITVAL_37);
    load(56, INITVAL_38);
    load(57, INITVAL_39);
    load(58, INITVAL_3A);
    load(59, INITVAL_3B);
    load(60, INITVAL_3C);
    load(61, INITVAL_3D);
    load(62, INITVAL_3E);
    load(63, INITVAL_3F);
  end

  // write one port's data into a row, nine bits per enable
  function automatic [17:0] merge(input [17:0] old, input [17:0] data, input [1:0] enables);
    merge = {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  // reset clears the read latches and output registers, never the array. It acts at the
  // clock edge with RESETMODE SYNC and at once with ASYNC.
  wire async_reset_a = RESETMODE == "ASYNC" && RSTA;
  wire async_reset_b = RESETMODE == "ASYNC" && RSTB;

  // port A
  reg [17:0] latch_a = 18'b0;
  reg [9:0]  row_a;
  reg [17:0] word_a;
  reg [17:0] written_a;
  reg [1:0]  enables_a;

  always @(posedge clock_a or posedge async_reset_a) begin
    if (RSTA) begin
      latch_a <= 18'b0;
    end else if (access_a && WEA && WIDE) begin
      row_a = {address_a[13:5], 1'b0};
      rows[row_a] <= merge(rows[row_a], data_in_a, address_a[1:0]);
      rows[row_a + 1] <= merge(rows[row_a + 1], data_in_b, address_a[3:2]);
    end else if (access_a && !WIDE) begin
      row_a = address_a[13:4];
      word_a = rows[row_a];
      enables_a = DATA_WIDTH_A == 18 ? address_a[1:0] : address_a[3] ? 2'b10 : 2'b01;
      written_a = merge(word_a, DATA_WIDTH_A == 18 ? data_in_a : {2{data_in_a[8:0]}}, enables_a);
      if (WEA)
        rows[row_a] <= written_a;
      if (!WEA || WRITEMODE_A == "READBEFOREWRITE")
        latch_a <= DATA_WIDTH_A == 18 ? word_a : {9'b0, address_a[3] ? word_a[17:9] : word_a[8:0]};
      else if (WRITEMODE_A == "WRITETHROUGH")
        latch_a <= DATA_WIDTH_A == 18 ? written_a : {9'b0, data_in_a[8:0]};
    end
  end

  // port B, which also reads the lower half of a 36-bit word onto DOA
  reg [17:0] latch_b = 18'b0;
  reg [17:0] latch_wide = 18'b0;
  reg [9:0]  row_b;
  reg [17:0] word_b;
  reg [17:0] written_b;
  reg [1:0]  enables_b;

  always @(posedge clock_b or posedge async_reset_b) begin
    if (RSTB) begin
      latch_b <= 18'b0;
      latch_wide <= 18'b0;
    end else if (access_b && WIDE) begin
      row_b = {address_b[13:5], 1'b0};
      latch_wide <= rows[row_b];
      latch_b <= rows[row_b + 1];
    end else if (access_b) begin
      row_b = address_b[13:4];
      word_b = rows[row_b];
      enables_b = DATA_WIDTH_B == 18 ? address_b[1:0] : address_b[3] ? 2'b10 : 2'b01;
      written_b = merge(word_b, DATA_WIDTH_B == 18 ? data_in_b : {2{data_in_b[8:0]}}, enables_b);
      if (WEB)
        rows[row_b] <= written_b;
      if (!WEB || WRITEMODE_B == "READBEFOREWRITE")
        latch_b <= DATA_WIDTH_B == 18 ? word_b : {9'b0, address_b[3] ? word_b[17:9] : word_b[8:0]};
      else if (WRITEMODE_B == "WRITETHROUGH")
        latch_b <= DATA_WIDTH_B == 18 ? written_b : {9'b0, data_in_b[8:0]};
    end
  end

  // output registers
  reg [17:0] output_a = 18'b0;
  reg [17:0] output_b = 18'b0;
  reg [17:0] output_wide = 18'b0;

  always @(posedge clock_a or posedge async_reset_a)
    if (RSTA)
      output_a <= 18'b0;
    else if (OCEA)
      output_a <= latch_a;

  always @(posedge clock_b or posedge async_reset_b)
    if (RSTB) begin
      output_b <= 18'b0;
      output_wide <= 18'b0;
    end else if (OCEB) begin
      output_b <= latch_b;
      output_wide <= latch_wide;
    end

  wire [17:0] data_out_a = WIDE ? (REGMODE_B == "OUTREG" ? output_wide : latch_wide)
                                : (REGMODE_A == "OUTREG" ? output_a : latch_a);
  wire [17:0] data_out_b = REGMODE_B == "OUTREG" ? output_b : latch_b;

  assign {DOA17, DOA16, DOA15, DOA14, DOA13, DOA12, DOA11, DOA10, DOA9, DOA8, DOA7, DOA6, DOA5, DOA4, DOA3, DOA2, DOA1, DOA0} = data_out_a;
  assign {DOB17, DOB16, DOB15, DOB14, DOB13, DOB12, DOB11, DOB10, DOB9, DOB8, DOB7, DOB6, DOB5, DOB4, DOB3, DOB2, DOB1, DOB0} = data_out_b;

  // port shapes without a model stop the run rather than simulate something else
  initial begin
    if (WIDE ? DATA_WIDTH_B != 36 : DATA_WIDTH_A != 9 && DATA_WIDTH_A != 18 || DATA_WIDTH_B != 9 && DATA_WIDTH_B != 18)
      $fatal(1, "%m: DATA_WIDTH_A=%0d and DATA_WIDTH_B=%0d are not modelled", DATA_WIDTH_A, DATA_WIDTH_B);
    if (REGMODE_A != "NOREG" && REGMODE_A != "OUTREG" || REGMODE_B != "NOREG" && REGMODE_B != "OUTREG")
      $fatal(1, "%m: REGMODE %s, %s is not known", REGMODE_A, REGMODE_B);
    if (RESETMODE != "SYNC" && RESETMODE != "ASYNC")
      $fatal(1, "%m: RESETMODE=%s is not known", RESETMODE);
    if (WRITEMODE_A != "NORMAL" && WRITEMODE_A != "WRITETHROUGH" && WRITEMODE_A != "READBEFOREWRITE" ||
        WRITEMODE_B != "NORMAL" && WRITEMODE_B != "WRITETHROUGH" && WRITEMODE_B != "READBEFOREWRITE")
      $fatal(1, "%m: WRITEMODE %s, %s is not known", WRITEMODE_A, WRITEMODE_B);
  end

endmodule
