module domain_reset #(
  parameter int HOLD_CYCLES = 16
) (
  input  logic clock,
  input  logic reset_in,
  output logic reset_out
);

  logic synced;
  logic [$clog2(HOLD_CYCLES + 1) - 1:0] count;

  reset_sync #(.STAGES(2)) release_sync (.clock, .reset_in, .reset_out(synced));

  // assert at once, release after the synchronized input has been low for HOLD_CYCLES edges
  always_ff @(posedge clock or posedge reset_in) begin
    if (reset_in) begin
      count <= '0;
      reset_out <= 1'b1;
    end else if (synced) begin
      count <= '0;
      reset_out <= 1'b1;
    end else if (count != HOLD_CYCLES[$bits(count) - 1:0]) begin
      count <= count + 1'b1;
    end else begin
      reset_out <= 1'b0;
    end
  end

endmodule
