module clock_reset #(
  parameter int SRAM_SHIFT_CPHASE = 0,
  parameter int SRAM_SHIFT_FPHASE = 4
) (
  input  logic       ref_clock,
  input  logic       board_reset_n,
  input  logic       eth_rx_clock,
  input  logic [4:0] reset_request,

  output logic       edge_clock_left,
  output logic       link_left_clock,
  output logic       edge_clock_right,
  output logic       link_right_clock,
  output logic       core_clock,
  output logic       sram_clock,
  output logic       sram_clock_shifted,
  output logic       eth_tx_clock,
  output logic       eth_tx_clock_90,

  output logic       reset_link_left,
  output logic       reset_link_right,
  output logic       reset_core,
  output logic       reset_sram,
  output logic       reset_eth_tx,
  output logic       reset_eth_rx,
  output logic       board_reset_core,
  output logic [3:0] pll_locked
);

  localparam int REQUEST_LINK_LEFT = 0;
  localparam int REQUEST_LINK_RIGHT = 1;
  localparam int REQUEST_CORE = 2;
  localparam int REQUEST_SRAM = 3;
  localparam int REQUEST_ETH = 4;

  logic upper_left_fast;
  logic upper_right_fast;
  logic lock_upper_left;
  logic lock_upper_right;
  logic lock_lower_left;
  logic lock_lower_right;

  // upper left: left edge clock, ethernet transmit and its 90 degree copy
  (* FREQUENCY_PIN_CLKI="125" *) (* FREQUENCY_PIN_CLKOP="250" *)
  (* FREQUENCY_PIN_CLKOS="125" *) (* FREQUENCY_PIN_CLKOS2="125" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(4), .CLKOS_CPHASE(0), .CLKOS_FPHASE(0),
    .CLKOS2_ENABLE("ENABLED"), .CLKOS2_DIV(4), .CLKOS2_CPHASE(1), .CLKOS2_FPHASE(0)
  ) pll_upper_left (
    .CLKI(ref_clock), .CLKFB(upper_left_fast), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(upper_left_fast), .CLKOS(eth_tx_clock), .CLKOS2(eth_tx_clock_90), .CLKOS3(),
    .LOCK(lock_upper_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // upper right: right edge clock for links and list-mode lanes
  (* FREQUENCY_PIN_CLKI="125" *) (* FREQUENCY_PIN_CLKOP="250" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(1), .CLKFB_DIV(2), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(2), .CLKOP_CPHASE(0), .CLKOP_FPHASE(0)
  ) pll_upper_right (
    .CLKI(ref_clock), .CLKFB(upper_right_fast), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(upper_right_fast), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_upper_right), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // lower left: core
  (* FREQUENCY_PIN_CLKI="125" *) (* FREQUENCY_PIN_CLKOP="90" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(25), .CLKFB_DIV(18), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(7), .CLKOP_CPHASE(3), .CLKOP_FPHASE(0)
  ) pll_lower_left (
    .CLKI(ref_clock), .CLKFB(core_clock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(core_clock), .CLKOS(), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_lower_left), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // lower right: sram, and the shifted copy that drives the sram clock pins
  (* FREQUENCY_PIN_CLKI="125" *) (* FREQUENCY_PIN_CLKOP="100" *) (* FREQUENCY_PIN_CLKOS="100" *)
  (* ICP_CURRENT="12" *) (* LPF_RESISTOR="8" *) (* MFG_ENABLE_FILTEROPAMP="1" *) (* MFG_GMCREF_SEL="2" *)
  EHXPLLL #(
    .PLLRST_ENA("DISABLED"), .INTFB_WAKE("DISABLED"), .STDBY_ENABLE("DISABLED"),
    .DPHASE_SOURCE("DISABLED"), .OUTDIVIDER_MUXA("DIVA"), .OUTDIVIDER_MUXB("DIVB"),
    .OUTDIVIDER_MUXC("DIVC"), .OUTDIVIDER_MUXD("DIVD"),
    .CLKI_DIV(5), .CLKFB_DIV(4), .FEEDBK_PATH("CLKOP"),
    .CLKOP_ENABLE("ENABLED"), .CLKOP_DIV(6), .CLKOP_CPHASE(2), .CLKOP_FPHASE(0),
    .CLKOS_ENABLE("ENABLED"), .CLKOS_DIV(6), .CLKOS_CPHASE(SRAM_SHIFT_CPHASE), .CLKOS_FPHASE(SRAM_SHIFT_FPHASE)
  ) pll_lower_right (
    .CLKI(ref_clock), .CLKFB(sram_clock), .RST(1'b0), .STDBY(1'b0), .PHASESEL0(1'b0),
    .PHASESEL1(1'b0), .PHASEDIR(1'b1), .PHASESTEP(1'b1), .PHASELOADREG(1'b1),
    .PLLWAKESYNC(1'b0), .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(sram_clock), .CLKOS(sram_clock_shifted), .CLKOS2(), .CLKOS3(),
    .LOCK(lock_lower_right), .INTLOCK(), .REFCLK(), .CLKINTFB()
  );

  // edge clocks and their dividers
  ECLKSYNCB edge_sync_left (.ECLKI(upper_left_fast), .STOP(1'b0), .ECLKO(edge_clock_left));
  CLKDIVF #(.DIV("2.0")) divider_left (.CLKI(edge_clock_left), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_left_clock));
  ECLKSYNCB edge_sync_right (.ECLKI(upper_right_fast), .STOP(1'b0), .ECLKO(edge_clock_right));
  CLKDIVF #(.DIV("2.0")) divider_right (.CLKI(edge_clock_right), .RST(1'b0), .ALIGNWD(1'b0), .CDIVX(link_right_clock));

  assign pll_locked = {lock_lower_right, lock_lower_left, lock_upper_right, lock_upper_left};

  // per-domain resets, asserted at once and released in step with their own clock
  domain_reset release_link_left (
    .clock(link_left_clock),
    .reset_in(!board_reset_n || !lock_upper_left || reset_request[REQUEST_LINK_LEFT]),
    .reset_out(reset_link_left)
  );
  domain_reset release_link_right (
    .clock(link_right_clock),
    .reset_in(!board_reset_n || !lock_upper_right || reset_request[REQUEST_LINK_RIGHT]),
    .reset_out(reset_link_right)
  );
  domain_reset release_core (
    .clock(core_clock),
    .reset_in(!board_reset_n || !lock_lower_left || reset_request[REQUEST_CORE]),
    .reset_out(reset_core)
  );
  domain_reset release_sram (
    .clock(sram_clock),
    .reset_in(!board_reset_n || !lock_lower_right || reset_request[REQUEST_SRAM]),
    .reset_out(reset_sram)
  );
  domain_reset release_eth_tx (
    .clock(eth_tx_clock),
    .reset_in(!board_reset_n || !lock_upper_left || reset_request[REQUEST_ETH]),
    .reset_out(reset_eth_tx)
  );
  domain_reset release_eth_rx (
    .clock(eth_rx_clock),
    .reset_in(!board_reset_n || !lock_upper_left || reset_request[REQUEST_ETH]),
    .reset_out(reset_eth_rx)
  );

  // configuration registers see only the board reset and the core PLL
  domain_reset release_board (
    .clock(core_clock),
    .reset_in(!board_reset_n || !lock_lower_left),
    .reset_out(board_reset_core)
  );

endmodule
