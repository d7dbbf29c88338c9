`timescale 1ps/1ps
module ODDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D3,
  input  D2,
  input  D1,
  input  D0,
  output reg Q
);

  // D0 leaves first; a word taken on SCLK starts on the ECLK rising edge one SCLK period later
  reg [3:0] captured;
  reg [3:0] shifting;
  integer position;

  initial begin
    captured = 4'b0;
    shifting = 4'b0;
    position = 0;
    Q = 1'b0;
  end

  always @(posedge SCLK)
    captured <= {D3, D2, D1, D0};

  always @(posedge ECLK or negedge ECLK) begin
    if (RST) begin
      Q <= 1'b0;
      position = 0;
    end else begin
      if (ECLK == 1'b1 && SCLK == 1'b1) begin
        shifting = captured;
        position = 0;
      end
      Q <= shifting[position];
      position = (position + 1) % 4;
    end
  end

endmodule
