`timescale 1ps/1ps
module IDDRX2F #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q3,
  output reg Q2,
  output reg Q1,
  output reg Q0
);

  // D must be stable from setup before an ECLK edge to hold after it, otherwise the bit is random
  integer setup_ps;
  integer hold_ps;
  realtime last_change;
  reg [3:0] samples;
  reg [3:0] word;
  reg value;
  realtime edge_time;

  initial begin
    if (!$value$plusargs("iddr_setup_ps=%d", setup_ps))
      setup_ps = 125;
    if (!$value$plusargs("iddr_hold_ps=%d", hold_ps))
      hold_ps = 125;
    last_change = 0.0;
    samples = 4'b0;
    word = 4'b0;
  end

  // an edge list, because a plain @(D) whose body never reads D is not an event in every simulator
  always @(posedge D or negedge D)
    last_change = $realtime;

  // both ECLK edges sample; the word closes on the falling ECLK edge while SCLK is low
  always @(posedge ECLK or negedge ECLK) begin
    edge_time = $realtime;
    value = D;
    #(hold_ps);
    if (last_change >= edge_time - setup_ps)
      value = $urandom;
    samples = {samples[2:0], value};
    if (ECLK == 1'b0 && SCLK == 1'b0)
      word = samples;
  end

  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q0, Q1, Q2, Q3} <= 4'b0;
    end else begin
      Q0 <= word[3];
      Q1 <= word[2];
      Q2 <= word[1];
      Q3 <= word[0];
    end
  end

  always @(posedge ALIGNWD)
    $display("%m: ALIGNWD is not modelled");

endmodule
