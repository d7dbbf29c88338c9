`timescale 1ps/1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output reg Q
);

  reg second;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q <= 1'b0;
      second <= 1'b0;
    end else begin
      Q <= D0;
      second <= D1;
    end
  end

  always @(negedge SCLK)
    if (!RST)
      Q <= second;

endmodule
