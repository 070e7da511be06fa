// A clk_mem register sampled directly in clk_warp.
module crossings_unsynchronized (
  input  logic       osc_clk,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic clk_mem, clk_warp;
  logic [3:0] source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  always_ff @(posedge clk_mem) source <= d;
  always_ff @(posedge clk_warp) q <= source;

endmodule
