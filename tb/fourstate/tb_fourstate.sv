`timescale 1ps/1ps
module tb_fourstate #(
  parameter int IMAGE = 0
);

  // board
  logic        ref_clock = 1'b0;
  logic        board_reset_n = 1'b0;
  logic [15:0] link_in = '0;
  logic        rgmii_rxc = 1'b0;
  logic        rgmii_rx_ctl = 1'b0;
  logic [3:0]  rgmii_rxd = '0;

  wire  [3:0]  lane_out;
  wire         sram_a_clock, sram_a_ce_n, sram_a_we_n, sram_a_oe_n;
  wire         sram_b_clock, sram_b_ce_n, sram_b_we_n, sram_b_oe_n;
  wire  [18:0] sram_a_address, sram_b_address;
  wire  [35:0] sram_a_data, sram_b_data;
  wire         rgmii_txc, rgmii_tx_ctl;
  wire  [3:0]  rgmii_txd;
  wire         phy_mdc, phy_reset_n;
  wire         phy_mdio;
  wire         frame_pulse, error_led;
  wire  [15:0] link_led;

  pullup (phy_mdio);

  // the PHY receive clock runs at the reference rate with its own phase
  always #4000 ref_clock = ~ref_clock;

  initial begin
    #1300;
    forever #4000 rgmii_rxc = ~rgmii_rxc;
  end

  pet_top #(.IMAGE(IMAGE), .NFOV_MAX(3)) dut (
    .ref_clock, .board_reset_n, .link_in, .lane_out,
    .sram_a_clock, .sram_a_ce_n, .sram_a_we_n, .sram_a_oe_n, .sram_a_address, .sram_a_data,
    .sram_b_clock, .sram_b_ce_n, .sram_b_we_n, .sram_b_oe_n, .sram_b_address, .sram_b_data,
    .rgmii_rxc, .rgmii_rx_ctl, .rgmii_rxd, .rgmii_txc, .rgmii_tx_ctl, .rgmii_txd,
    .phy_mdc, .phy_mdio, .phy_reset_n,
    .frame_pulse, .error_led, .link_led);

  zbt_sram sram_a (
    .clock(sram_a_clock), .ce_n(sram_a_ce_n), .we_n(sram_a_we_n), .oe_n(sram_a_oe_n),
    .address(sram_a_address), .data(sram_a_data));

  zbt_sram sram_b (
    .clock(sram_b_clock), .ce_n(sram_b_ce_n), .we_n(sram_b_we_n), .oe_n(sram_b_oe_n),
    .address(sram_b_address), .data(sram_b_data));

  // control outputs
  localparam int PINS = 19;

  function automatic string pin_name(input int pin);
    case (pin)
      0: return "lane_out";
      1: return "sram_a_clock";
      2: return "sram_a_ce_n";
      3: return "sram_a_we_n";
      4: return "sram_a_oe_n";
      5: return "sram_a_address";
      6: return "sram_b_clock";
      7: return "sram_b_ce_n";
      8: return "sram_b_we_n";
      9: return "sram_b_oe_n";
      10: return "sram_b_address";
      11: return "rgmii_txc";
      12: return "rgmii_tx_ctl";
      13: return "frame_pulse";
      14: return "error_led";
      15: return "link_led";
      16: return "phy_mdc";
      17: return "phy_mdio";
      default: return "phy_reset_n";
    endcase
  endfunction

  function automatic logic [31:0] pin_value(input int pin);
    case (pin)
      0: return 32'(lane_out);
      1: return 32'(sram_a_clock);
      2: return 32'(sram_a_ce_n);
      3: return 32'(sram_a_we_n);
      4: return 32'(sram_a_oe_n);
      5: return 32'(sram_a_address);
      6: return 32'(sram_b_clock);
      7: return 32'(sram_b_ce_n);
      8: return 32'(sram_b_we_n);
      9: return 32'(sram_b_oe_n);
      10: return 32'(sram_b_address);
      11: return 32'(rgmii_txc);
      12: return 32'(rgmii_tx_ctl);
      13: return 32'(frame_pulse);
      14: return 32'(error_led);
      15: return 32'(link_led);
      16: return 32'(phy_mdc);
      17: return 32'(phy_mdio);
      default: return 32'(phy_reset_n);
    endcase
  endfunction

  wire [72:0]  control_pins = {lane_out, sram_a_clock, sram_a_ce_n, sram_a_we_n, sram_a_oe_n, sram_a_address,
                              sram_b_clock, sram_b_ce_n, sram_b_we_n, sram_b_oe_n, sram_b_address,
                              rgmii_txc, rgmii_tx_ctl, frame_pulse, error_led, link_led,
                              phy_mdc, phy_mdio, phy_reset_n};

  int  passed = 0;
  int  failed = 0;
  int  unknown_samples [PINS];
  int  unknown_changes = 0;
  bit  checking = 1'b0;
  int  sram_a_edges = 0;
  int  sram_b_edges = 0;
  int  txc_edges = 0;

  initial foreach (unknown_samples[pin]) unknown_samples[pin] = 0;

  // every pin of the list is sampled on a grid, and any change to an unknown level between
  // samples is caught as well
  task automatic sample_pins();
    for (int pin = 0; pin < PINS; pin++) begin
      if ($isunknown(pin_value(pin))) begin
        failed++;
        unknown_samples[pin]++;
        if (unknown_samples[pin] <= 2)
          $display("FAIL %s is %b at %0t ps", pin_name(pin), pin_value(pin), $time);
      end else begin
        passed++;
      end
    end
  endtask

  always @(control_pins) begin
    if (checking && $isunknown(control_pins)) begin
      unknown_changes++;
      if (unknown_changes <= 5)
        for (int pin = 0; pin < PINS; pin++)
          if ($isunknown(pin_value(pin)))
            $display("FAIL %s went to %b at %0t ps", pin_name(pin), pin_value(pin), $time);
    end
  end

  always @(posedge sram_a_clock) if (checking) sram_a_edges++;
  always @(posedge sram_b_clock) if (checking) sram_b_edges++;
  always @(posedge rgmii_txc) if (checking) txc_edges++;

  task automatic check_alive(input string name, input int edges);
    if (edges > 0) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL %s did not toggle in the check window", name);
    end
  endtask

  // board reset, release, settle, then the check window
  initial begin
    int reset_ns;
    int settle_ns;
    int check_ns;
    int step_ns;

    if (!$value$plusargs("reset_ns=%d", reset_ns))
      reset_ns = 2000;
    if (!$value$plusargs("settle_ns=%d", settle_ns))
      settle_ns = 3000;
    if (!$value$plusargs("check_ns=%d", check_ns))
      check_ns = 10000;
    step_ns = 50;

    #(reset_ns * 1000);
    board_reset_n = 1'b1;
    #(settle_ns * 1000);
    $display("checking control outputs from %0t ps for %0d ns", $time, check_ns);
    checking = 1'b1;
    for (int step = 0; step < check_ns / step_ns; step++) begin
      sample_pins();
      #(step_ns * 1000);
    end
    checking = 1'b0;

    check_alive("sram_a_clock", sram_a_edges);
    check_alive("sram_b_clock", sram_b_edges);
    check_alive("rgmii_txc", txc_edges);
    if (unknown_changes > 0)
      failed++;
    else
      passed++;

    for (int pin = 0; pin < PINS; pin++)
      if (unknown_samples[pin] > 0)
        $display("%s unknown in %0d of %0d samples", pin_name(pin), unknown_samples[pin], check_ns / step_ns);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "control outputs unknown after reset");
    $finish;
  end

endmodule
