# a third faster than the clocks: core 90 MHz -> 120 MHz, lane 125 MHz -> 167 MHz
ctx.addClock("core_clock", 120)
ctx.addClock("lane_clock", 167)
