// A triplicated clk_mem register, voted, into a single synchronizer chain in clk_warp.
module crossings_tmr_one_chain (
  input  logic       osc_clk,
  input  logic       rst,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic clk_mem, clk_warp;
  logic [3:0] source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  hmd_tmr_reg #(.W(4)) u_source (.clk(clk_mem), .rst, .en(1'b1), .d, .q(source), .mismatch());
  hmd_sync2 #(.W(4)) u_sync (.clk(clk_warp), .d(source), .q);

endmodule
