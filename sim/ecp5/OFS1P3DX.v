`timescale 1ps/1ps
module OFS1P3DX #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SP,
  input  SCLK,
  input  CD,
  output reg Q
);

  always @(posedge SCLK or posedge CD) begin
    if (CD)
      Q <= 1'b0;
    else if (SP)
      Q <= D;
  end

endmodule
