// declarations for read_slang of the ECP5 I/O cells that cells_bb.v leaves out; synth_ecp5 maps them
(* blackbox *)
module OFS1P3DX(input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule
(* blackbox *)
module IFS1P3DX(input CD, input D, input SP, input SCLK, output Q);
  parameter GSR = "ENABLED";
endmodule
(* blackbox *)
module TRELLIS_IO(inout B, input I, input T, output O);
  parameter DIR = "INPUT";
endmodule
