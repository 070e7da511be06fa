ctx.addClock("clk_mem", 160)
ctx.addClock("clk_scene", 87)
