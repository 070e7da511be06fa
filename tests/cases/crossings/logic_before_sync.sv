// The parity of eight clk_mem registers, two levels of logic, into three chains in clk_warp.
module crossings_logic_before_sync (
  input  logic       osc_clk,
  input  logic [7:0] d,
  output logic       q
);

  logic clk_mem, clk_warp;
  logic [7:0] source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  always_ff @(posedge clk_mem) source <= d;
  hmd_sync2_tmr u_sync (.clk(clk_warp), .d(^source), .q);

endmodule
