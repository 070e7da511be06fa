ctx.addClock("clk_mem", 160)
ctx.addClock("clk_scene", 87)
ctx.addClock("clk_sensor", 87)
ctx.addClock("clk_symbol", 87)
