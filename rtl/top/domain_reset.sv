module domain_reset #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  logic [1:0] meta;
  logic [$clog2(HOLD_CYCLES + 1) - 1:0] count;

  // assert at once, release after the input has been low for HOLD_CYCLES edges
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) begin
      meta <= 2'b11;
      count <= '0;
      reset_out <= 1'b1;
    end else begin
      meta <= {meta[0], 1'b0};
      if (meta[1]) begin
        count <= '0;
        reset_out <= 1'b1;
      end else if (count != HOLD_CYCLES[$bits(count) - 1:0]) begin
        count <= count + 1'b1;
      end else begin
        reset_out <= 1'b0;
      end
    end
  end

endmodule
