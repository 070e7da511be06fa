// Two-flop synchronizer for levels and gray codes.
module hmd_sync2 #(
  parameter int W = 1
) (
  input  logic         clk,
  input  logic [W-1:0] d,
  output logic [W-1:0] q
);

  (* async_reg = "true" *) logic [W-1:0] meta;
  (* async_reg = "true" *) logic [W-1:0] stable;

  always_ff @(posedge clk) begin
    meta   <= d;
    stable <= meta;
  end

  assign q = stable;

endmodule
