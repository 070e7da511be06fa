// A clk_mem word listed as held data but sampled in every clk_warp clock, with no synchronized flag.
module crossings_held_without_flag (
  input  logic       osc_clk,
  input  logic [7:0] d,
  output logic [7:0] held_warp
);

  logic clk_mem, clk_warp;
  logic [7:0] held_mem;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  always_ff @(posedge clk_mem) held_mem <= d;
  always_ff @(posedge clk_warp) held_warp <= held_mem;

endmodule
