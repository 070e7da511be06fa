// Synchronizer for a slowly changing word: a value is taken once two samples in a row agree.
module hmd_word_sync #(
  parameter int W = 10,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic [W-1:0] d,               // register output in the source domain
  output logic [W-1:0] q
);

  // The source word must hold for at least three destination clocks. A sample torn by a change
  // differs from the one after it, so it is never taken.
  logic [W-1:0] synced, last;

  hmd_sync2 #(.W(W)) sync (.clk, .d, .q(synced));

  always_ff @(posedge clk) begin
    last <= synced;
    if (rst)                 q <= INIT;
    else if (synced == last) q <= synced;
  end

endmodule
