ctx.addClock("clk_warp", 120)
ctx.addClock("clk_mem", 160)
