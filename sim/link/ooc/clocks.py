# a third above the 125 MHz link clock and the 90 MHz core clock
ctx.addClock("clock", 166.7)
ctx.addClock("core_clock", 120.0)
