`timescale 1ps/1ps
module IDDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  RST,
  output reg Q0,
  output reg Q1
);

  // Q0 is the rising-edge sample, Q1 the falling-edge sample that follows it
  reg rising;
  reg falling;

  always @(posedge SCLK) rising <= D;
  always @(negedge SCLK) falling <= D;

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      Q0 <= 1'b0;
      Q1 <= 1'b0;
    end else begin
      Q0 <= rising;
      Q1 <= falling;
    end
  end

endmodule
