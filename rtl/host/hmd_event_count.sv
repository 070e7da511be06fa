// Saturating event counter whose value is read in another clock domain.
module hmd_event_count #(
  parameter int W = 16
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         event_pulse,
  input  logic         dst_clk,
  output logic [W-1:0] count,
  output logic         tmr_mismatch     // src_clk
);

  logic [W-1:0] binary, gray, synced;
  logic [1:0]   mismatch;

  // COUNT
  // The count moves by at most one a clock, so its gray code changes one bit at a time.
  hmd_tmr_reg #(.W(W)) u_count_binary (
    .clk(src_clk), .rst(src_rst), .en(event_pulse && binary != '1), .d(binary + 1'b1), .q(binary),
    .mismatch(mismatch[0])
  );
  hmd_tmr_reg #(.W(W)) u_count_gray (
    .clk(src_clk), .rst(src_rst), .en(1'b1), .d(binary ^ (binary >> 1)), .q(gray),
    .mismatch(mismatch[1])
  );

  assign tmr_mismatch = |mismatch;

  // CROSSING
  hmd_sync2_tmr #(.W(W)) u_count_sync (.clk(dst_clk), .d(gray), .q(synced));

  always_comb
    for (int bit_index = 0; bit_index < W; bit_index++)
      count[bit_index] = ^(synced >> bit_index);

endmodule
