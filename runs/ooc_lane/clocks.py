ctx.addClock("dclk", 133)
ctx.addClock("clk125", 167)
