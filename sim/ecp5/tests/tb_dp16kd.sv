`timescale 1ps/1ps
module tb_dp16kd;

  int passed = 0;
  int failed = 0;
  bit running = 1'b1;

  task automatic check(input string what, input logic [35:0] seen, input logic [35:0] wanted);
    if (seen === wanted) begin
      passed++;
    end else begin
      failed++;
      if (failed <= 10)
        $display("FAIL %s at %0t: %h, expected %h", what, $time, seen, wanted);
    end
  endtask

  // half of the accesses go to a few words, so that the ports meet on one address
  function automatic int pick(input int words);
    return $urandom % 2 ? $urandom % 4 : $urandom % words;
  endfunction

  function automatic logic [17:0] merge(input logic [17:0] old, input logic [17:0] data, input logic [1:0] enables);
    return {enables[1] ? data[17:9] : old[17:9], enables[0] ? data[8:0] : old[8:0]};
  endfunction

  // 9-bit true dual port as the design uses it, A reading before it writes and B only reading.
  // The clocks have periods of 10 and 6 ns, so their edges meet every 30 ns.
  logic        narrow_clock_a = 1'b0;
  logic        narrow_clock_b = 1'b0;
  logic [17:0] narrow_in_a = '0;
  logic [13:0] narrow_address_a = '0;
  logic [13:0] narrow_address_b = '0;
  logic        narrow_enable_a = 1'b0;
  logic        narrow_enable_b = 1'b0;
  logic        narrow_write_a = 1'b0;
  wire  [17:0] narrow_out_a;
  wire  [17:0] narrow_out_b;
  logic [8:0]  narrow_words [2048];
  logic [8:0]  narrow_expected_a = '0;
  logic [8:0]  narrow_expected_b = '0;

  always #5000 narrow_clock_a = ~narrow_clock_a;
  always #3000 narrow_clock_b = ~narrow_clock_b;

  dp16kd_vector #(.DATA_WIDTH_A(9), .DATA_WIDTH_B(9), .RESETMODE("ASYNC"),
                  .WRITEMODE_A("READBEFOREWRITE"), .WRITEMODE_B("READBEFOREWRITE")) narrow (
    .data_in_a(narrow_in_a), .address_a(narrow_address_a), .enable_a(narrow_enable_a),
    .output_enable_a(1'b1), .clock_a(narrow_clock_a), .write_a(narrow_write_a), .reset_a(1'b0),
    .select_a(3'b000), .data_out_a(narrow_out_a),
    .data_in_b(18'bx), .address_b(narrow_address_b), .enable_b(narrow_enable_b),
    .output_enable_b(1'b1), .clock_b(narrow_clock_b), .write_b(1'b0), .reset_b(1'b0),
    .select_b(3'b000), .data_out_b(narrow_out_b));

  initial foreach (narrow_words[index]) narrow_words[index] = '0;

  always @(posedge narrow_clock_a) begin
    if (narrow_enable_a) begin
      narrow_expected_a = narrow_words[narrow_address_a[13:3]];
      if (narrow_write_a)
        narrow_words[narrow_address_a[13:3]] <= narrow_in_a[8:0];
    end
    #1000 check("narrow DOA", 36'(narrow_out_a[8:0]), 36'(narrow_expected_a));
  end

  always @(posedge narrow_clock_b) begin
    if (narrow_enable_b)
      narrow_expected_b = narrow_words[narrow_address_b[13:3]];
    #1000 check("narrow DOB", 36'(narrow_out_b[8:0]), 36'(narrow_expected_b));
  end

  always @(negedge narrow_clock_a) if (running) begin
    narrow_enable_a <= $urandom % 4 != 0;
    narrow_write_a <= $urandom % 2;
    narrow_address_a <= {11'(pick(2048)), 3'b000};
    narrow_in_a <= {9'b0, 9'($urandom)};
  end

  always @(negedge narrow_clock_b) if (running) begin
    narrow_enable_b <= $urandom % 4 != 0;
    narrow_address_b <= {11'(pick(2048)), 3'b000};
  end

  // 36-bit pseudo dual port, A writing with four byte enables on ADA3..0 and B reading onto DOB:DOA
  logic        wide_clock_a = 1'b0;
  logic        wide_clock_b = 1'b0;
  logic [35:0] wide_in = '0;
  logic [13:0] wide_address_a = '0;
  logic [13:0] wide_address_b = '0;
  logic        wide_enable_a = 1'b0;
  logic        wide_enable_b = 1'b0;
  wire  [17:0] wide_out_a;
  wire  [17:0] wide_out_b;
  logic [35:0] wide_words [512];
  logic [35:0] wide_expected = '0;
  logic [35:0] wide_merged;

  always #4000 wide_clock_a = ~wide_clock_a;
  always #6000 wide_clock_b = ~wide_clock_b;

  dp16kd_vector #(.DATA_WIDTH_A(36), .DATA_WIDTH_B(36), .RESETMODE("ASYNC")) wide (
    .data_in_a(wide_in[17:0]), .address_a(wide_address_a), .enable_a(wide_enable_a),
    .output_enable_a(1'b0), .clock_a(wide_clock_a), .write_a(1'b1), .reset_a(1'b0),
    .select_a(3'b000), .data_out_a(wide_out_a),
    .data_in_b(wide_in[35:18]), .address_b(wide_address_b), .enable_b(wide_enable_b),
    .output_enable_b(1'b1), .clock_b(wide_clock_b), .write_b(1'b0), .reset_b(1'b0),
    .select_b(3'b000), .data_out_b(wide_out_b));

  initial foreach (wide_words[index]) wide_words[index] = '0;

  always @(posedge wide_clock_a) begin
    if (wide_enable_a) begin
      wide_merged = wide_words[wide_address_a[13:5]];
      for (int lane = 0; lane < 4; lane++)
        if (wide_address_a[lane])
          wide_merged[9 * lane +: 9] = wide_in[9 * lane +: 9];
      wide_words[wide_address_a[13:5]] <= wide_merged;
    end
  end

  always @(posedge wide_clock_b) begin
    if (wide_enable_b)
      wide_expected = wide_words[wide_address_b[13:5]];
    #1000 check("wide DOB:DOA", {wide_out_b, wide_out_a}, wide_expected);
  end

  always @(negedge wide_clock_a) if (running) begin
    wide_enable_a <= $urandom % 2;
    wide_address_a <= {9'(pick(512)), 1'b0, 4'($urandom)};
    wide_in <= {$urandom, $urandom};
  end

  always @(negedge wide_clock_b) if (running) begin
    wide_enable_b <= $urandom % 4 != 0;
    wide_address_b <= {9'(pick(512)), 5'b0};
  end

  // 18-bit true dual port on one clock. A writes through into an output register and B holds its
  // output on a write. Both write with byte enables on AD1..0 and have synchronous resets.
  logic        full_clock = 1'b0;
  logic [17:0] full_in_a = '0;
  logic [17:0] full_in_b = '0;
  logic [13:0] full_address_a = '0;
  logic [13:0] full_address_b = '0;
  logic        full_enable_a = 1'b0;
  logic        full_enable_b = 1'b0;
  logic        full_output_enable_a = 1'b0;
  logic        full_write_a = 1'b0;
  logic        full_write_b = 1'b0;
  logic        full_reset_a = 1'b0;
  logic        full_reset_b = 1'b0;
  wire  [17:0] full_out_a;
  wire  [17:0] full_out_b;
  logic [17:0] full_words [1024];
  logic [17:0] full_latch_a = '0;
  logic [17:0] full_register_a = '0;
  logic [17:0] full_latch_b = '0;
  logic [17:0] full_word_a;

  always #5000 full_clock = ~full_clock;

  dp16kd_vector #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(18), .REGMODE_A("OUTREG"), .RESETMODE("SYNC"),
                  .WRITEMODE_A("WRITETHROUGH"), .WRITEMODE_B("NORMAL")) full (
    .data_in_a(full_in_a), .address_a(full_address_a), .enable_a(full_enable_a),
    .output_enable_a(full_output_enable_a), .clock_a(full_clock), .write_a(full_write_a),
    .reset_a(full_reset_a), .select_a(3'b000), .data_out_a(full_out_a),
    .data_in_b(full_in_b), .address_b(full_address_b), .enable_b(full_enable_b),
    .output_enable_b(1'b1), .clock_b(full_clock), .write_b(full_write_b), .reset_b(full_reset_b),
    .select_b(3'b000), .data_out_b(full_out_b));

  initial foreach (full_words[index]) full_words[index] = '0;

  always @(posedge full_clock) begin
    if (full_reset_a) begin
      full_register_a = '0;
      full_latch_a = '0;
    end else begin
      if (full_output_enable_a)
        full_register_a = full_latch_a;
      if (full_enable_a) begin
        full_word_a = full_words[full_address_a[13:4]];
        if (full_write_a) begin
          full_latch_a = merge(full_word_a, full_in_a, full_address_a[1:0]);
          full_words[full_address_a[13:4]] <= full_latch_a;
        end else begin
          full_latch_a = full_word_a;
        end
      end
    end

    if (full_reset_b)
      full_latch_b = '0;
    else if (full_enable_b && full_write_b)
      full_words[full_address_b[13:4]] <= merge(full_words[full_address_b[13:4]], full_in_b, full_address_b[1:0]);
    else if (full_enable_b)
      full_latch_b = full_words[full_address_b[13:4]];

    #1000;
    check("full DOA", 36'(full_out_a), 36'(full_register_a));
    check("full DOB", 36'(full_out_b), 36'(full_latch_b));
  end

  // the two ports never write one word at the same edge, which the cell leaves undefined
  always @(negedge full_clock) if (running) begin
    full_enable_a = $urandom % 4 != 0;
    full_enable_b = $urandom % 4 != 0;
    full_write_a = $urandom % 2;
    full_write_b = $urandom % 2;
    full_output_enable_a = $urandom % 4 != 0;
    full_reset_a = $urandom % 40 == 0;
    full_reset_b = $urandom % 40 == 0;
    full_address_a = {10'(pick(1024)), 2'b00, 2'($urandom)};
    full_address_b = {10'(pick(1024)), 2'b00, 2'($urandom)};
    if (full_address_a[13:4] == full_address_b[13:4] && full_write_a && full_write_b)
      full_write_b = 1'b0;
    full_in_a = 18'($urandom);
    full_in_b = 18'($urandom);
  end

  // mixed widths, initial contents and chip selects. A writes and reads 18-bit rows and B reads
  // 9-bit halves, the lower address being bits 8:0. A answers to CS 010 and B to CS 101.
  localparam logic [319:0] FIRST_BLOCK = {16{20'h5a5a5}} ^ 320'h0123456789abcdef0123456789abcdef0123456789abcdef;
  localparam logic [319:0] LAST_BLOCK = {16{20'h3c3c3}} ^ 320'hfedcba9876543210fedcba9876543210;

  logic        mixed_clock = 1'b0;
  logic [17:0] mixed_in_a = '0;
  logic [13:0] mixed_address_a = '0;
  logic [13:0] mixed_address_b = '0;
  logic        mixed_enable_a = 1'b0;
  logic        mixed_enable_b = 1'b0;
  logic        mixed_write_a = 1'b0;
  logic [2:0]  mixed_select_a = '0;
  logic [2:0]  mixed_select_b = '0;
  wire  [17:0] mixed_out_a;
  wire  [17:0] mixed_out_b;
  logic [17:0] mixed_words [1024];
  logic [17:0] mixed_expected_a = '0;
  logic [8:0]  mixed_expected_b = '0;
  logic [17:0] mixed_row;

  always #5000 mixed_clock = ~mixed_clock;

  dp16kd_vector #(.DATA_WIDTH_A(18), .DATA_WIDTH_B(9), .CSDECODE_A("0b010"), .CSDECODE_B("0b101"),
                  .INITVAL_00(FIRST_BLOCK), .INITVAL_3F(LAST_BLOCK)) mixed (
    .data_in_a(mixed_in_a), .address_a(mixed_address_a), .enable_a(mixed_enable_a),
    .output_enable_a(1'b1), .clock_a(mixed_clock), .write_a(mixed_write_a), .reset_a(1'b0),
    .select_a(mixed_select_a), .data_out_a(mixed_out_a),
    .data_in_b(18'b0), .address_b(mixed_address_b), .enable_b(mixed_enable_b),
    .output_enable_b(1'b1), .clock_b(mixed_clock), .write_b(1'b0), .reset_b(1'b0),
    .select_b(mixed_select_b), .data_out_b(mixed_out_b));

  initial begin
    foreach (mixed_words[index]) mixed_words[index] = '0;
    for (int word = 0; word < 16; word++) begin
      mixed_words[word] = FIRST_BLOCK[20 * word +: 18];
      mixed_words[1008 + word] = LAST_BLOCK[20 * word +: 18];
    end
  end

  always @(posedge mixed_clock) begin
    if (mixed_enable_a && mixed_select_a == 3'b010) begin
      if (mixed_write_a)
        mixed_words[mixed_address_a[13:4]] <= merge(mixed_words[mixed_address_a[13:4]], mixed_in_a,
                                                    mixed_address_a[1:0]);
      else
        mixed_expected_a = mixed_words[mixed_address_a[13:4]];
    end
    if (mixed_enable_b && mixed_select_b == 3'b101) begin
      mixed_row = mixed_words[mixed_address_b[13:4]];
      mixed_expected_b = mixed_address_b[3] ? mixed_row[17:9] : mixed_row[8:0];
    end
    #1000;
    check("mixed DOA", 36'(mixed_out_a), 36'(mixed_expected_a));
    check("mixed DOB", 36'(mixed_out_b[8:0]), 36'(mixed_expected_b));
  end

  // addresses outside the first and last 16 rows are mostly still zero, so reads favour those
  function automatic logic [9:0] mixed_pick();
    case ($urandom % 3)
      0: return 10'($urandom % 16);
      1: return 10'(1008 + $urandom % 16);
      default: return 10'($urandom);
    endcase
  endfunction

  always @(negedge mixed_clock) if (running) begin
    mixed_enable_a <= $urandom % 4 != 0;
    mixed_enable_b <= $urandom % 4 != 0;
    mixed_write_a <= $urandom % 3 == 0;
    mixed_select_a <= $urandom % 2 ? 3'b010 : 3'($urandom);
    mixed_select_b <= $urandom % 2 ? 3'b101 : 3'($urandom);
    mixed_address_a <= {mixed_pick(), 2'b00, 2'($urandom)};
    mixed_address_b <= {mixed_pick(), 1'($urandom), 3'b000};
    mixed_in_a <= 18'($urandom);
  end

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));
    #200us;
    running = 1'b0;
    #100ns;
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed < 1000)
      $fatal(1, "DP16KD model test failed");
    $finish;
  end

endmodule
