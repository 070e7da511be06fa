// Inputs sampled in their I/O cells and one sampled by a fabric flop, to test the input register check.
module input_regs (
  input  wire       clk,
  input  wire [1:0] good,
  input  wire       bad,
  inout  wire       bidir,
  output wire [1:0] good_q,
  output reg        bad_q,
  output wire       bidir_q
);

  for (genvar i = 0; i < 2; i++) begin : gen_good
    IFS1P3DX #(.GSR("DISABLED")) capture_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(good[i]), .Q(good_q[i]));
  end

  always @(posedge clk) bad_q <= bad;

  wire bidir_in;
  BB pad (.I(1'b0), .T(1'b1), .O(bidir_in), .B(bidir));
  IFS1P3DX #(.GSR("DISABLED")) bidir_reg (.SCLK(clk), .SP(1'b1), .CD(1'b0), .D(bidir_in), .Q(bidir_q));

endmodule
