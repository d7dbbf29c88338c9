`timescale 1ps/1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output reg CDIVX
);

  integer half;
  integer count;

  initial begin
    if (DIV == "2.0")
      half = 1;
    else if (DIV == "4.0")
      half = 2;
    else begin
      half = 1;
      $display("%m: DIV %s is not modelled", DIV);
      $finish;
    end
    count = 0;
    CDIVX = 1'b0;
  end

  // ALIGNWD holds the divider for one input cycle, slipping the output by one CLKI period
  always @(posedge CLKI or posedge RST) begin
    if (RST) begin
      CDIVX <= 1'b0;
      count = 0;
    end else if (!ALIGNWD) begin
      count = count + 1;
      if (count >= half) begin
        CDIVX <= ~CDIVX;
        count = 0;
      end
    end
  end

endmodule
