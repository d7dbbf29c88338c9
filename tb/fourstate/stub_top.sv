// stand-in for pet_top in the self-check of the bench
module pet_top #(
  parameter int IMAGE = 0,
  parameter int NFOV_MAX = 3
) (
  input  logic        ref_clock,
  input  logic        board_reset_n,
  input  logic [15:0] link_in,
  output logic [3:0]  lane_out,
  output logic        sram_a_clock,
  output logic        sram_a_ce_n,
  output logic        sram_a_we_n,
  output logic        sram_a_oe_n,
  output logic [18:0] sram_a_address,
  inout  wire  [35:0] sram_a_data,
  output logic        sram_b_clock,
  output logic        sram_b_ce_n,
  output logic        sram_b_we_n,
  output logic        sram_b_oe_n,
  output logic [18:0] sram_b_address,
  inout  wire  [35:0] sram_b_data,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  output logic        phy_mdc,
  inout  wire         phy_mdio,
  output logic        phy_reset_n,
  output logic        frame_pulse,
  output logic        error_led,
  output logic [15:0] link_led
);

  logic [18:0] count;
  logic        led;

  always_ff @(posedge ref_clock or negedge board_reset_n)
    if (!board_reset_n)
      count <= '0;
    else
      count <= count + 1'b1;

`ifdef PLANT_UNKNOWN
  always_ff @(posedge ref_clock)
    led <= led ^ count[4];
`else
  always_ff @(posedge ref_clock or negedge board_reset_n)
    if (!board_reset_n)
      led <= 1'b0;
    else
      led <= led ^ count[4];
`endif

  assign sram_a_clock = ref_clock;
  assign sram_b_clock = ref_clock;
  assign {sram_a_ce_n, sram_a_we_n, sram_a_oe_n} = 3'b111;
  assign {sram_b_ce_n, sram_b_we_n, sram_b_oe_n} = 3'b111;
  assign sram_a_address = count;
  assign sram_b_address = ~count;
  assign sram_a_data = 'z;
  assign sram_b_data = 'z;
`ifdef PLANT_FLOATING
  assign lane_out = {count[3:2], 1'bz, count[0]};
`else
  assign lane_out = count[3:0];
`endif
  assign rgmii_txc = ref_clock;
  assign rgmii_tx_ctl = 1'b0;
  assign rgmii_txd = count[3:0];
  assign phy_mdc = count[5];
  assign phy_mdio = 1'bz;
  assign phy_reset_n = board_reset_n;
  assign frame_pulse = count[18];
  assign error_led = led;
  assign link_led = {16{count[10]}};

endmodule
