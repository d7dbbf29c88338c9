module eth_rgmii (
  input  logic       rgmii_rxc,
  input  logic       rgmii_rx_ctl,
  input  logic [3:0] rgmii_rxd,
  output logic       rgmii_txc,
  output logic       rgmii_tx_ctl,
  output logic [3:0] rgmii_txd,

  output logic       eth_rx_clock,
  output logic [7:0] rx_data,
  output logic       rx_valid,
  output logic       rx_error,

  input  logic       eth_tx_clock,
  input  logic       eth_tx_clock_90,
  input  logic [7:0] tx_data,
  input  logic       tx_valid
);

  logic [3:0] rxd_rise;
  logic [3:0] rxd_fall;
  logic       ctl_rise;
  logic       ctl_fall;

  // the phy delays rxc by a quarter period (rgmii-id), so rxc samples directly
  assign eth_rx_clock = rgmii_rxc;

  // low nibble and rx_dv on the rising edge, high nibble and dv^er on the falling edge
  for (genvar i = 0; i < 4; i++) begin : receive_data
    IDDRX1F data_in (.D(rgmii_rxd[i]), .SCLK(eth_rx_clock), .RST(1'b0), .Q0(rxd_rise[i]), .Q1(rxd_fall[i]));
  end

  IDDRX1F control_in (.D(rgmii_rx_ctl), .SCLK(eth_rx_clock), .RST(1'b0), .Q0(ctl_rise), .Q1(ctl_fall));

  always_ff @(posedge eth_rx_clock) begin
    rx_data <= {rxd_fall, rxd_rise};
    rx_valid <= ctl_rise;
    rx_error <= ctl_rise ^ ctl_fall;
  end

  // txc comes from the 90 degree clock, so its edges sit in the middle of each nibble
  for (genvar i = 0; i < 4; i++) begin : transmit_data
    ODDRX1F data_out (.SCLK(eth_tx_clock), .RST(1'b0), .D0(tx_data[i]), .D1(tx_data[i + 4]), .Q(rgmii_txd[i]));
  end

  ODDRX1F control_out (.SCLK(eth_tx_clock), .RST(1'b0), .D0(tx_valid), .D1(tx_valid), .Q(rgmii_tx_ctl));
  ODDRX1F clock_out (.SCLK(eth_tx_clock_90), .RST(1'b0), .D0(1'b1), .D1(1'b0), .Q(rgmii_txc));

endmodule
