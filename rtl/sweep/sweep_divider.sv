module sweep_divider #(
  parameter int WIDTH = 48,
  parameter int DIVISOR_WIDTH = 32
) (
  input  logic                     clock,
  input  logic                     reset,
  input  logic                     start,
  input  logic [WIDTH-1:0]         dividend,
  input  logic [DIVISOR_WIDTH-1:0] divisor,
  output logic                     busy,
  output logic                     done,
  output logic [WIDTH-1:0]         quotient,
  output logic [DIVISOR_WIDTH-1:0] remainder,
  output logic                     quotient_bit,
  output logic                     stepping
);

  logic [$clog2(WIDTH+1)-1:0] left;
  logic [DIVISOR_WIDTH:0]     partial;
  logic [DIVISOR_WIDTH:0]     difference;

  // restoring division, one quotient bit per cycle
  assign partial = {remainder, quotient[WIDTH-1]};
  assign difference = partial - {1'b0, divisor};
  assign quotient_bit = !difference[DIVISOR_WIDTH];
  assign stepping = busy && !start;

  always_ff @(posedge clock) begin
    done <= 1'b0;
    if (reset) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
      left <= ($bits(left))'(WIDTH);
      quotient <= dividend;
      remainder <= '0;
    end else if (busy) begin
      if (difference[DIVISOR_WIDTH]) begin
        remainder <= partial[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b0};
      end else begin
        remainder <= difference[DIVISOR_WIDTH-1:0];
        quotient <= {quotient[WIDTH-2:0], 1'b1};
      end
      left <= left - 1'b1;
      if (left == 1) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

endmodule
