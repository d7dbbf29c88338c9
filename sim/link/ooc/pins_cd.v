module pins_cd (
  input  ref_clock,
  input  link_in,
  output result
);

  wire       pll_clock;
  wire       lock;
  wire       edge_clock;
  wire       slow_clock;
  wire       delayed;
  wire [3:0] sampled;
  reg        folded;

  EHXPLLL #(
    .CLKI_DIV(1), .CLKFB_DIV(2), .CLKOP_DIV(2), .CLKOP_CPHASE(1), .CLKOP_ENABLE("ENABLED"), .FEEDBK_PATH("CLKOP")
  ) pll (
    .CLKI(ref_clock), .CLKFB(pll_clock), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0), .CLKOP(pll_clock), .LOCK(lock));

  ECLKSYNCB edge_sync (.ECLKI(pll_clock), .STOP(1'b0), .ECLKO(edge_clock));

  CLKDIVF #(.DIV("2.0")) divider (.CLKI(edge_clock), .RST(!lock), .ALIGNWD(1'b0), .CDIVX(slow_clock));

  DELAYF #(.DEL_MODE("USER_DEFINED"), .DEL_VALUE(40)) delay (
    .A(link_in), .LOADN(1'b1), .MOVE(1'b0), .DIRECTION(1'b0), .Z(delayed));

  IDDRX2F sampler (
    .D(delayed), .SCLK(slow_clock), .ECLK(edge_clock), .RST(!lock), .ALIGNWD(1'b0),
    .Q0(sampled[0]), .Q1(sampled[1]), .Q2(sampled[2]), .Q3(sampled[3]));

  always @(posedge slow_clock)
    folded <= ^sampled;

  assign result = folded;

endmodule
