// Test clocks: clk_mem and clk_warp from a PLL as in the top, the sensor port clock from its pin.
module crossings_clocks (
  input  logic osc_clk,
  output logic clk_mem,
  output logic clk_warp,
  output logic locked
);

  EHXPLLL #(
    .CLKI_DIV(13), .CLKFB_DIV(24), .FEEDBK_PATH("CLKOP"),
    .CLKOP_DIV(6), .CLKOP_CPHASE(5), .CLKOP_FPHASE(0),
    .CLKOS_DIV(8), .CLKOS_CPHASE(7), .CLKOS_FPHASE(0), .CLKOS_ENABLE("ENABLED")
  ) pll (
    .CLKI(osc_clk), .CLKFB(clk_mem), .PHASESEL1(1'b0), .PHASESEL0(1'b0), .PHASEDIR(1'b0),
    .PHASESTEP(1'b0), .PHASELOADREG(1'b0), .STDBY(1'b0), .PLLWAKESYNC(1'b0), .RST(1'b0),
    .ENCLKOP(1'b0), .ENCLKOS(1'b0), .ENCLKOS2(1'b0), .ENCLKOS3(1'b0),
    .CLKOP(clk_mem), .CLKOS(clk_warp), .CLKOS2(), .CLKOS3(), .LOCK(locked), .INTLOCK(),
    .REFCLK(), .CLKINTFB()
  );

endmodule
