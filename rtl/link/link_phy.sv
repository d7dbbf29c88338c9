module link_phy #(
  parameter int HOME_TAP = 40
) (
  input  logic       pin,
  input  logic       edge_clock,
  input  logic       clock,
  input  logic       reset,
  input  logic       delay_loadn,
  input  logic       delay_move,
  input  logic       delay_direction,
  output logic [3:0] sampled
);

  // sampled[0] is the oldest bit; the word boundary is free, the gearbox finds the characters
  logic pin_delayed;

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(HOME_TAP)) delay (
    .A(pin), .LOADN(delay_loadn), .MOVE(delay_move), .DIRECTION(delay_direction),
    .Z(pin_delayed), .CFLAG());

  IDDRX2F sampler (
    .D(pin_delayed), .SCLK(clock), .ECLK(edge_clock), .RST(reset), .ALIGNWD(1'b0),
    .Q0(sampled[0]), .Q1(sampled[1]), .Q2(sampled[2]), .Q3(sampled[3]));

endmodule
