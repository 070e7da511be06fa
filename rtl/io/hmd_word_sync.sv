// Synchronizer for a slowly changing protected word: three voted chains, a value taken once two samples agree.
module hmd_word_sync #(
  parameter int W = 10,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,               // register output in the source domain
  output logic [W-1:0] q,
  output logic         mismatch
);

  // The source word must hold for at least three destination clocks. A sample torn by a change
  // differs from the one after it, so it is never taken. Each chain may tear on its own, and the
  // vote of torn chains is torn too, so the agreement test stays behind the vote.
  logic [W-1:0] synced, last;
  logic [2:0]   copy_mismatch;

  hmd_sync2_tmr #(.W(W)) sync (.clk, .d, .q(synced), .mismatch(copy_mismatch[2]));

  // The last sample takes no reset, so the first sample after a release is compared with a real one.
  hmd_tmr_reg #(.W(W)) last_reg (
    .clk, .rst(1'b0), .en(1'b1), .d(synced), .q(last), .mismatch(copy_mismatch[0])
  );
  hmd_tmr_reg #(.W(W), .INIT(INIT)) word_reg (
    .clk, .rst, .en(synced == last), .d(synced), .q, .mismatch(copy_mismatch[1])
  );

  assign mismatch = |copy_mismatch;

endmodule
