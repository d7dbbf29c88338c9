`timescale 1ps/1ps
module link_decoder_tb;
  import link_tb_pkg::*;

  logic       clock = 1'b0;
  logic       reset = 1'b1;
  logic       code_valid = 1'b0;
  logic [9:0] code = '0;
  logic       char_valid;
  logic [7:0] char_data;
  logic       char_k;
  logic       char_error;
  logic       char_single_start;
  logic       char_marker_start;
  logic       char_idle;

  int passed = 0;
  int failed = 0;

  link_decoder decoder (.*);

  always #4000 clock = ~clock;

  task automatic check(input bit condition, input string message);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 20)
        $display("FAIL: %s", message);
    end
  endtask

  // drive one code at a known running disparity, inputs change on the falling edge; a K28.5
  // sent after it at the given disparity shows which disparity the code left behind
  task automatic decode_one(input logic [9:0] value, input logic positive, input logic after,
                            output logic [7:0] data, output logic k, output logic error,
                            output logic probe_error);
    logic [10:0] probe;
    @(negedge clock);
    reset = 1'b1;
    code_valid = 1'b0;
    @(negedge clock);
    reset = 1'b0;
    if (positive) begin
      code_valid = 1'b1;
      code = 10'b0011111010;
      @(negedge clock);
    end
    code_valid = 1'b1;
    code = value;
    @(negedge clock);
    probe = encode(8'hBC, 1'b1, after);
    code = probe[9:0];
    @(negedge clock);
    code_valid = 1'b0;
    data = char_data;
    k = char_k;
    error = char_error;
    @(negedge clock);
    probe_error = char_error;
  endtask

  // the reference model's rule: a code legal at the other disparity takes that one, and an
  // unbalanced group of any kind then sets the disparity from its own ones count
  function automatic logic disparity_after(input logic [9:0] value, input logic positive);
    logic start;
    int   count;
    start = (!accepted[positive][value] && accepted[!positive][value]) ? !positive : positive;
    count = count_ones(value, 10);
    if (count == 5)
      return start;
    return count > 5;
  endfunction

  function automatic bit legal_k(input logic [7:0] value);
    return value == 8'h1C || value == 8'h3C || value == 8'h5C || value == 8'h7C || value == 8'h9C
        || value == 8'hBC || value == 8'hDC || value == 8'hFC || value == 8'hF7 || value == 8'hFB
        || value == 8'hFD || value == 8'hFE;
  endfunction

  logic [10:0] table_entry;
  bit          accepted [2][1024];
  logic [8:0]  source [2][1024];

  initial begin
    logic [7:0] data;
    logic       k;
    logic       error;
    logic       probe_error;
    logic       after;
    int         run;
    int         longest;
    logic [19:0] pair;

    // fixed points of the code
    check(encode(8'hBC, 1'b1, 1'b0) == {1'b1, 10'b0011111010}, "K28.5 at negative disparity");
    check(encode(8'hBC, 1'b1, 1'b1) == {1'b0, 10'b1100000101}, "K28.5 at positive disparity");
    check(encode(8'h50, 1'b0, 1'b1) == {1'b0, 10'b1001000101}, "D16.2 at positive disparity");
    check(encode(8'hB5, 1'b0, 1'b0) == {1'b0, 10'b1010101010}, "D21.5");
    check(encode(8'h3C, 1'b1, 1'b0) == {1'b1, 10'b0011111001}, "K28.1 at negative disparity");
    check(encode(8'h5C, 1'b1, 1'b0) == {1'b1, 10'b0011110101}, "K28.2 at negative disparity");
    check(encode(8'hF1, 1'b0, 1'b0) == {1'b1, 10'b1000110111}, "D17.7 takes the alternate group");
    check(encode(8'hEB, 1'b0, 1'b1) == {1'b0, 10'b1101001000}, "D11.7 takes the alternate group");

    // every code word the encoder makes, per starting disparity
    for (int positive = 0; positive < 2; positive++) begin
      for (int value = 0; value < 512; value++) begin
        if (value >= 256 && !legal_k(8'(value)))
          continue;
        table_entry = encode(8'(value), value >= 256, positive[0]);
        accepted[positive][table_entry[9:0]] = 1'b1;
        source[positive][table_entry[9:0]] = 9'(value);
        longest = 0;
        run = 1;
        for (int i = 8; i >= 0; i--) begin
          run = (table_entry[i] == table_entry[i + 1]) ? run + 1 : 1;
          if (run > longest)
            longest = run;
        end
        check(longest <= 5, $sformatf("run of %0d in %h", longest, value));
      end
    end

    // the decoder accepts exactly those words, at the same disparity, and returns the source;
    // the disparity it keeps is checked from both sides
    for (int positive = 0; positive < 2; positive++) begin
      for (int value = 0; value < 1024; value++) begin
        after = disparity_after(10'(value), positive[0]);
        decode_one(10'(value), positive[0], after, data, k, error, probe_error);
        if (accepted[positive][value])
          check(!error && {k, data} == source[positive][value],
                $sformatf("code %b at %0d decodes to %b %h", 10'(value), positive, k, data));
        else
          check(error, $sformatf("code %b at %0d not flagged", 10'(value), positive));
        check(!probe_error, $sformatf("code %b at %0d leaves the wrong disparity", 10'(value), positive));
        decode_one(10'(value), positive[0], !after, data, k, error, probe_error);
        check(probe_error, $sformatf("code %b at %0d leaves no disparity", 10'(value), positive));
      end
    end

    // a comma appears only inside K28.1, K28.5 and K28.7, never across two data characters
    for (int first = 0; first < 256; first++) begin
      for (int second = 0; second < 256; second += 7) begin
        logic [10:0] a;
        logic [10:0] b;
        a = encode(8'(first), 1'b0, 1'b0);
        b = encode(8'(second), 1'b0, a[10]);
        pair = {a[9:0], b[9:0]};
        for (int i = 0; i <= 13; i++)
          check(pair[19 - i -: 7] != 7'b0011111 && pair[19 - i -: 7] != 7'b1100000,
                $sformatf("comma in data %h %h at %0d", first, second, i));
      end
    end

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "decoder test failed");
    $finish;
  end

endmodule
