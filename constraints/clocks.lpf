# scanner reference; the PLL outputs are derived from it by nextpnr
FREQUENCY PORT "ref_clock" 125 MHZ;

# ethernet receive clock from the PHY
FREQUENCY PORT "rgmii_rxc" 125 MHZ;
