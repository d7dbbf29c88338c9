# the unit is timed about a third faster than its clocks: 125 MHz -> 167 MHz, 90 MHz -> 120 MHz
ctx.addClock("eth_rx_clock", 167)
ctx.addClock("eth_tx_clock", 167)
ctx.addClock("core_clock", 120)
