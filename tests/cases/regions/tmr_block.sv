// Small block with every triplicated cell, placed out of context to test the region check.
module tmr_block (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       en,
  input  logic [7:0] d,
  input  logic [3:0] level,
  output logic [7:0] q,
  output logic [3:0] level_q,
  output logic       mismatch,
  output logic       rst
);

  hmd_reset_sync reset_sync (.clk, .arst_n, .rst);

  hmd_tmr_reg #(.W(8)) count_reg (
    .clk, .rst, .en,
    .d        (q + d),
    .q,
    .mismatch
  );

  hmd_sync2_tmr #(.W(4)) level_sync (.clk, .d(level), .q(level_q));

endmodule
