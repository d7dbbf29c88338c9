`timescale 1ps/1ps
module DCCA (
  input  CLKI,
  input  CE,
  output CLKO
);

  reg enable;

  initial enable = 1'b1;

  always @(negedge CLKI)
    enable <= CE;

  assign CLKO = CLKI & enable;

endmodule
