`timescale 1ps/1ps
module DELAYF #(
  parameter DEL_MODE = "USER_DEFINED",
  parameter integer DEL_VALUE = 0
) (
  input  A,
  input  LOADN,
  input  MOVE,
  input  DIRECTION,
  output reg Z,
  output CFLAG
);

  // 128 taps of 25 ps by default; +delayf_tap_ps=N changes the tap for process spread
  integer tap_ps;
  integer tap;

  initial begin
    if (!$value$plusargs("delayf_tap_ps=%d", tap_ps))
      tap_ps = 25;
    tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  end

  always @(LOADN) begin
    if (LOADN == 1'b0)
      tap = (DEL_MODE == "USER_DEFINED") ? DEL_VALUE : 0;
  end

  // a move takes effect on the falling edge of MOVE, with DIRECTION 0 adding delay
  always @(negedge MOVE) begin
    if (LOADN == 1'b1) begin
      if (DIRECTION == 1'b0) begin
        if (tap < 127)
          tap = tap + 1;
      end else begin
        if (tap > 0)
          tap = tap - 1;
      end
    end
  end

  assign CFLAG = (tap == 127 && DIRECTION == 1'b0) || (tap == 0 && DIRECTION == 1'b1);

  // transport delay: every edge travels on its own, and an edge overtaken after a shorter
  // setting is dropped, as a jump of the real line would lose it
  realtime applied;

  initial applied = -1.0;

  task automatic carry(input reg value, input realtime stamp, input integer delay);
    begin
      #(delay);
      if (stamp >= applied) begin
        Z = value;
        applied = stamp;
      end
    end
  endtask

  always @(posedge A or negedge A)
    fork
      carry(A, $realtime, tap * tap_ps);
    join_none

endmodule
