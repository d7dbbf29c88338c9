`timescale 1ps/1ps
module tb_mult18x18d;

  logic        clock = 1'b0;
  logic        enable = 1'b1;
  logic        reset = 1'b0;
  logic [17:0] a;
  logic [17:0] b;
  logic        signed_a;
  logic        signed_b;
  wire  [35:0] product_direct;
  wire  [35:0] product_piped;
  wire  [17:0] registered_a;
  wire         signed_product;
  int          passed = 0;
  int          failed = 0;

  always #5000 clock = ~clock;

  // no registers, as in the synthesized design, with unsigned and signed operands
  MULT18X18D direct (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .P35(product_direct[35]), .P34(product_direct[34]), .P33(product_direct[33]), .P32(product_direct[32]),
    .P31(product_direct[31]), .P30(product_direct[30]), .P29(product_direct[29]), .P28(product_direct[28]),
    .P27(product_direct[27]), .P26(product_direct[26]), .P25(product_direct[25]), .P24(product_direct[24]),
    .P23(product_direct[23]), .P22(product_direct[22]), .P21(product_direct[21]), .P20(product_direct[20]),
    .P19(product_direct[19]), .P18(product_direct[18]), .P17(product_direct[17]), .P16(product_direct[16]),
    .P15(product_direct[15]), .P14(product_direct[14]), .P13(product_direct[13]), .P12(product_direct[12]),
    .P11(product_direct[11]), .P10(product_direct[10]), .P9(product_direct[9]), .P8(product_direct[8]),
    .P7(product_direct[7]), .P6(product_direct[6]), .P5(product_direct[5]), .P4(product_direct[4]),
    .P3(product_direct[3]), .P2(product_direct[2]), .P1(product_direct[1]), .P0(product_direct[0]));

  // input, pipeline and output registers on CLK1, CE2 and RST3, three cycles of latency
  MULT18X18D #(
    .REG_INPUTA_CLK("CLK1"), .REG_INPUTA_CE("CE2"), .REG_INPUTA_RST("RST3"),
    .REG_INPUTB_CLK("CLK1"), .REG_INPUTB_CE("CE2"), .REG_INPUTB_RST("RST3"),
    .REG_PIPELINE_CLK("CLK1"), .REG_PIPELINE_CE("CE2"), .REG_PIPELINE_RST("RST3"),
    .REG_OUTPUT_CLK("CLK1"), .REG_OUTPUT_CE("CE2"), .REG_OUTPUT_RST("RST3")
  ) piped (
    .A17(a[17]), .A16(a[16]), .A15(a[15]), .A14(a[14]), .A13(a[13]), .A12(a[12]), .A11(a[11]), .A10(a[10]),
    .A9(a[9]), .A8(a[8]), .A7(a[7]), .A6(a[6]), .A5(a[5]), .A4(a[4]), .A3(a[3]), .A2(a[2]), .A1(a[1]), .A0(a[0]),
    .B17(b[17]), .B16(b[16]), .B15(b[15]), .B14(b[14]), .B13(b[13]), .B12(b[12]), .B11(b[11]), .B10(b[10]),
    .B9(b[9]), .B8(b[8]), .B7(b[7]), .B6(b[6]), .B5(b[5]), .B4(b[4]), .B3(b[3]), .B2(b[2]), .B1(b[1]), .B0(b[0]),
    .C17(1'b0), .C16(1'b0), .C15(1'b0), .C14(1'b0), .C13(1'b0), .C12(1'b0), .C11(1'b0), .C10(1'b0), .C9(1'b0),
    .C8(1'b0), .C7(1'b0), .C6(1'b0), .C5(1'b0), .C4(1'b0), .C3(1'b0), .C2(1'b0), .C1(1'b0), .C0(1'b0),
    .SIGNEDA(signed_a), .SIGNEDB(signed_b), .SOURCEA(1'b0), .SOURCEB(1'b0),
    .CLK0(1'b0), .CLK1(clock), .CLK2(1'b0), .CLK3(1'b0),
    .CE0(1'b0), .CE1(1'b0), .CE2(enable), .CE3(1'b0),
    .RST0(1'b0), .RST1(1'b0), .RST2(1'b0), .RST3(reset),
    .ROA17(registered_a[17]), .ROA16(registered_a[16]), .ROA15(registered_a[15]), .ROA14(registered_a[14]),
    .ROA13(registered_a[13]), .ROA12(registered_a[12]), .ROA11(registered_a[11]), .ROA10(registered_a[10]),
    .ROA9(registered_a[9]), .ROA8(registered_a[8]), .ROA7(registered_a[7]), .ROA6(registered_a[6]),
    .ROA5(registered_a[5]), .ROA4(registered_a[4]), .ROA3(registered_a[3]), .ROA2(registered_a[2]),
    .ROA1(registered_a[1]), .ROA0(registered_a[0]),
    .P35(product_piped[35]), .P34(product_piped[34]), .P33(product_piped[33]), .P32(product_piped[32]),
    .P31(product_piped[31]), .P30(product_piped[30]), .P29(product_piped[29]), .P28(product_piped[28]),
    .P27(product_piped[27]), .P26(product_piped[26]), .P25(product_piped[25]), .P24(product_piped[24]),
    .P23(product_piped[23]), .P22(product_piped[22]), .P21(product_piped[21]), .P20(product_piped[20]),
    .P19(product_piped[19]), .P18(product_piped[18]), .P17(product_piped[17]), .P16(product_piped[16]),
    .P15(product_piped[15]), .P14(product_piped[14]), .P13(product_piped[13]), .P12(product_piped[12]),
    .P11(product_piped[11]), .P10(product_piped[10]), .P9(product_piped[9]), .P8(product_piped[8]),
    .P7(product_piped[7]), .P6(product_piped[6]), .P5(product_piped[5]), .P4(product_piped[4]),
    .P3(product_piped[3]), .P2(product_piped[2]), .P1(product_piped[1]), .P0(product_piped[0]),
    .SIGNEDP(signed_product));

  function automatic logic [35:0] expected(input logic [17:0] x, input logic [17:0] y,
                                           input logic x_signed, input logic y_signed);
    longint x_value = x_signed ? longint'($signed(x)) : longint'(x);
    longint y_value = y_signed ? longint'($signed(y)) : longint'(y);
    longint result = x_value * y_value;
    return result[35:0];
  endfunction

  task automatic check(input string what, input logic [63:0] seen, input logic [63:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s: %h, expected %h", what, seen, wanted);
    end
  endtask

  // operands as they were registered, so the expected product follows the input registers
  logic [17:0] held_a;
  logic [17:0] held_b;
  logic        held_signed_a;
  logic        held_signed_b;

  initial begin
    int seed;
    logic [35:0] middle;
    logic [35:0] last;
    logic        middle_signed;
    logic        last_signed;

    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // corners, then random operands
    for (int index = 0; index < 2000; index++) begin
      case (index)
        0: {a, b, signed_a, signed_b} = {18'h3ffff, 18'h3ffff, 1'b1, 1'b1};
        1: {a, b, signed_a, signed_b} = {18'h20000, 18'h20000, 1'b1, 1'b1};
        2: {a, b, signed_a, signed_b} = {18'h3ffff, 18'h3ffff, 1'b0, 1'b0};
        3: {a, b, signed_a, signed_b} = {18'h20000, 18'h1ffff, 1'b1, 1'b0};
        4: {a, b, signed_a, signed_b} = {18'h3ffff, 18'h00fff, 1'b0, 1'b0};
        default: begin
          a = 18'($urandom);
          b = index % 3 == 0 ? 18'($urandom % 4096) : 18'($urandom);
          signed_a = 1'($urandom);
          signed_b = 1'($urandom);
        end
      endcase
      #1000;
      check($sformatf("direct %h * %h signed %b%b", a, b, signed_a, signed_b), 64'(product_direct),
            64'(expected(a, b, signed_a, signed_b)));
    end

    // registered: operands change before each rising edge, and the enable and reset are random
    @(negedge clock);
    reset = 1'b1;
    @(negedge clock);
    reset = 1'b0;
    {held_a, held_b, held_signed_a, held_signed_b, middle, last, middle_signed, last_signed} = '0;
    repeat (3000) begin
      a = 18'($urandom);
      b = 18'($urandom);
      signed_a = 1'($urandom);
      signed_b = 1'($urandom);
      enable = $urandom % 4 != 0;
      reset = $urandom % 50 == 0;
      @(posedge clock);
      if (reset) begin
        {held_a, held_b, held_signed_a, held_signed_b, middle, last, middle_signed, last_signed} = '0;
      end else if (enable) begin
        last = middle;
        last_signed = middle_signed;
        middle = expected(held_a, held_b, held_signed_a, held_signed_b);
        middle_signed = held_signed_a | held_signed_b;
        {held_a, held_b, held_signed_a, held_signed_b} = {a, b, signed_a, signed_b};
      end
      #1000;
      check("piped P", 64'(product_piped), 64'(last));
      check("piped SIGNEDP", 64'(signed_product), 64'(last_signed));
      check("piped ROA", 64'(registered_a), 64'(held_a));
      @(negedge clock);
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "MULT18X18D model test failed");
    $finish;
  end

endmodule
