# the core clock is 90 MHz and the sram clock 100 MHz; both are timed a third faster
ctx.addClock("core_clock", 120)
ctx.addClock("sram_clock", 133)
