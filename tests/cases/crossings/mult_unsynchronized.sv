// A clk_mem register taken directly into a clk_warp multiplier with its registers in the DSP block.
module crossings_mult_unsynchronized (
  input  logic               osc_clk,
  input  logic signed [17:0] d,
  input  logic signed [17:0] b,
  output logic signed [35:0] p
);

  logic clk_mem, clk_warp;
  logic signed [17:0] source;

  crossings_clocks clocks (.osc_clk, .clk_mem, .clk_warp, .locked());

  always_ff @(posedge clk_mem) source <= d;

  hmd_warp_mult #(.AW(18), .BW(18)) u_mult (.clk(clk_warp), .a(source), .b, .p);

endmodule
