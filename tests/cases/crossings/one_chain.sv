// A plain clk_mem level into one chain in clk_warp, where no single-chain level is listed.
module crossings_one_chain (
  input  logic osc_clk,
  input  logic d,
  output logic q
);

  logic clk_mem, clk_warp;
  logic source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  always_ff @(posedge clk_mem) source <= d;
  hmd_sync2 u_sync (.clk(clk_warp), .d(source), .q);

endmodule
