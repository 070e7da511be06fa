// Three two-flop synchronizer chains voted after the last flop, for protected gray codes and levels.
module hmd_sync2_tmr #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta_a, meta_b, meta_c;
  (* async_reg = "true" *) logic [W-1:0] stable_a, stable_b, stable_c;

  // Keep stops synthesis from merging the chains, which share their input.
  (* keep *) always_ff @(posedge clk) {stable_a, meta_a} <= {meta_a, d};
  (* keep *) always_ff @(posedge clk) {stable_b, meta_b} <= {meta_b, d};
  (* keep *) always_ff @(posedge clk) {stable_c, meta_c} <= {meta_c, d};

  assign q = (stable_a & stable_b) | (stable_b & stable_c) | (stable_a & stable_c);

endmodule
