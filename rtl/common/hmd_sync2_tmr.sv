// Three two-flop synchronizer chains voted after the last flop, for protected gray codes and levels.
module hmd_sync2_tmr #(
  parameter int W             = 1,
  parameter int REPORT_CLOCKS = 4   // clocks of disagreement before it is reported
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q,
  output logic         mismatch     // level, may stay unconnected
);

  (* async_reg = "true" *) logic [W-1:0] meta_a, meta_b, meta_c;
  (* async_reg = "true" *) logic [W-1:0] stable_a, stable_b, stable_c;

  // Keep stops synthesis from merging the chains, which share their input.
  (* keep *) always_ff @(posedge clk) {stable_a, meta_a} <= {meta_a, d};
  (* keep *) always_ff @(posedge clk) {stable_b, meta_b} <= {meta_b, d};
  (* keep *) always_ff @(posedge clk) {stable_c, meta_c} <= {meta_c, d};

  assign q = (stable_a & stable_b) | (stable_b & stable_c) | (stable_a & stable_c);

  // DISAGREEMENT
  // Chains that sample a changing input on either side of its edge differ for one clock, as a
  // single upset of a chain does, so only a disagreement that lasts REPORT_CLOCKS clocks running is
  // reported, and then for as long as it lasts. A chain held wrong thus reaches the fault monitor
  // as a persistent disagreement, while sampling skew is never counted.
  localparam int APART_W = $clog2(REPORT_CLOCKS + 1);

  logic               apart_now;
  logic [APART_W-1:0] apart;        // clocks the chains have differed, saturating

  assign apart_now = |((stable_a ^ stable_b) | (stable_b ^ stable_c));

  always_ff @(posedge clk)
    if (!apart_now)                      apart <= '0;
    else if (apart != APART_W'(REPORT_CLOCKS)) apart <= apart + 1'b1;

  assign mismatch = apart == APART_W'(REPORT_CLOCKS);

endmodule
