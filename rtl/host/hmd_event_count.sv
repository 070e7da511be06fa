// Saturating event counter whose value is read in another clock domain.
module hmd_event_count #(
  parameter int W = 16
) (
  input  logic         src_clk,
  input  logic         src_rst,
  input  logic         event_pulse,
  input  logic         dst_clk,
  output logic [W-1:0] count
);

  logic [W-1:0] binary, gray, synced;

  // The count moves by at most one a clock, so its gray code changes one bit at a time.
  always_ff @(posedge src_clk) begin
    if (src_rst) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      if (event_pulse && binary != '1) binary <= binary + 1'b1;
      gray <= binary ^ (binary >> 1);
    end
  end

  hmd_sync2 #(.W(W)) sync (.clk(dst_clk), .d(gray), .q(synced));

  always_comb
    for (int bit_index = 0; bit_index < W; bit_index++)
      count[bit_index] = ^(synced >> bit_index);

endmodule
