module counter_tb;

  logic       clock = 1'b0;
  logic       reset = 1'b1;
  logic       enable = 1'b0;
  logic [3:0] count;
  logic       wrap;
  logic [3:0] expected_count;
  logic       expected_wrap;
  int         passed = 0;
  int         failed = 0;

  counter #(.LIMIT(9)) dut (.clock, .reset, .enable, .count, .wrap);

  always #5 clock = !clock;

  // reference model
  always @(posedge clock) begin
    if (reset) begin
      expected_count <= 4'd0;
      expected_wrap <= 1'b0;
    end else if (enable) begin
      expected_wrap <= expected_count == 4'd9;
      expected_count <= (expected_count == 4'd9) ? 4'd0 : expected_count + 4'd1;
    end
  end

  always @(negedge clock) begin
    if (!reset) begin
      if (count === expected_count && wrap === expected_wrap)
        passed++;
      else
        failed++;
    end
  end

  initial begin
    repeat (3) @(posedge clock);
    reset <= 1'b0;
    for (int cycle = 0; cycle < 60; cycle++) begin
      @(posedge clock);
      enable <= (cycle % 7) != 3;
      if (cycle == 41)
        reset <= 1'b1;
      if (cycle == 43)
        reset <= 1'b0;
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0 || passed == 0)
      $fatal(1, "counter_tb: mismatches");
    $finish;
  end

endmodule
