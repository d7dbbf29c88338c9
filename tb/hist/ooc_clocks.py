# the sram clock is 100 MHz; the port is timed a third faster
ctx.addClock("clock", 133)
