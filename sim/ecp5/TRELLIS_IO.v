`timescale 1ps/1ps
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  B,
  input  I,
  input  T,
  output O
);

  wire drive = (DIR == "OUTPUT" || DIR == "BIDIR") && T !== 1'b1;

  assign B = drive ? I : 1'bz;
  assign O = B;

endmodule
