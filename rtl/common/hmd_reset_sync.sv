// Reset synchronizer: asserted asynchronously, released on the third clock.
module hmd_reset_sync (
  input  logic clk,
  input  logic arst_n,
  output logic rst
);

  (* async_reg = "true" *) logic [2:0] stages;

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) stages <= 3'b111;
    else         stages <= {stages[1:0], 1'b0};
  end

  assign rst = stages[2];

endmodule
