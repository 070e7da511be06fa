// A register on a clock pin that flow/clocks.csv does not name.
module crossings_unknown_clock (
  input  logic osc_clk,
  input  logic spare_clk,
  input  logic d,
  output logic q
);

  logic clk_mem, source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp(), .locked());

  always_ff @(posedge clk_mem) source <= d;
  always_ff @(posedge spare_clk) q <= source;

endmodule
