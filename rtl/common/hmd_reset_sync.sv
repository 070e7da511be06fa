// Reset synchronizer: asserted asynchronously, released on the third clock, three voted chains.
module hmd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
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

endmodule
