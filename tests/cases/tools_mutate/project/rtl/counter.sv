module counter #(
  parameter int LIMIT = 9
) (
  input  logic       clock,
  input  logic       reset,
  input  logic       enable,
  output logic [3:0] count,
  output logic       wrap
);

  // wrap is registered, so it rises with the cycle after count reaches LIMIT
  always_ff @(posedge clock) begin
    if (reset) begin
      count <= '0;
      wrap <= 1'b0;
    end else if (enable) begin
      wrap <= count == 4'(LIMIT);
      if (count >= 4'(LIMIT))
        count <= '0;
      else
        count <= count + 1'b1;
    end
  end

endmodule
