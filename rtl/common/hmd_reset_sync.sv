// Reset synchronizer: asserted asynchronously, released on the third clock, three voted chains.
module hmd_reset_sync #(
  parameter int REPORT_CLOCKS = 4   // clocks of disagreement before it is reported
) (
  input  logic clk,
  input  logic arst_n,
  output logic rst,
  output logic mismatch             // level, as hmd_sync2_tmr
);

  (* async_reg = "true" *) logic [2:0] chain_a, chain_b, chain_c;

  // One upset in a chain must not reset the domain, so the chains are kept apart and voted.
  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain_a <= 3'b111;
    else         chain_a <= {chain_a[1:0], 1'b0};

  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain_b <= 3'b111;
    else         chain_b <= {chain_b[1:0], 1'b0};

  (* keep *) always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) chain_c <= 3'b111;
    else         chain_c <= {chain_c[1:0], 1'b0};

  assign rst = (chain_a[2] & chain_b[2]) | (chain_b[2] & chain_c[2]) | (chain_a[2] & chain_c[2]);

  // DISAGREEMENT
  // The chains may leave reset one clock apart when the release meets the clock edge, so only a
  // disagreement of the last flops that lasts REPORT_CLOCKS clocks is reported. A chain held wrong
  // is then seen, and the release skew never is.
  localparam int APART_W = $clog2(REPORT_CLOCKS + 1);

  logic               apart_now;
  logic [APART_W-1:0] apart;

  assign apart_now = (chain_a[2] ^ chain_b[2]) | (chain_b[2] ^ chain_c[2]);

  always_ff @(posedge clk)
    if (!apart_now)                            apart <= '0;
    else if (apart != APART_W'(REPORT_CLOCKS)) apart <= apart + 1'b1;

  assign mismatch = apart == APART_W'(REPORT_CLOCKS);

endmodule
