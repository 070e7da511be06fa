// Behavioral model of the edge clock divider (DIV 2.0 and 3.5).
`timescale 1ns / 1ps
module CLKDIVF #(
  parameter GSR = "DISABLED",
  parameter DIV = "2.0"
) (
  input  CLKI,
  input  RST,
  input  ALIGNWD,
  output CDIVX
);

  // CLKI edges per output period: 4 for DIV 2.0, 7 for DIV 3.5
  localparam integer EDGES = (DIV == "3.5") ? 7 : 4;
  localparam integer HIGH  = (DIV == "3.5") ? 4 : 2;

  integer count = 0;
  integer skip = 0;
  reg     divided = 1'b0;
  reg     align_seen = 1'b0;

  // A rising ALIGNWD holds the divider for two CLKI edges, one ECLK period.
  always @(posedge CLKI or negedge CLKI or posedge RST) begin
    if (RST) begin
      count = 0;
      skip = 0;
      divided <= 1'b0;
    end else begin
      if (CLKI) begin
        if (ALIGNWD && !align_seen) skip = 2;
        align_seen = ALIGNWD;
      end
      if (skip > 0) begin
        skip = skip - 1;
      end else begin
        divided <= (count < HIGH);
        count = (count + 1) % EDGES;
      end
    end
  end

  // The output lags CLKI slightly so that ECLK-side logic samples a settled SCLK.
  assign #0.01 CDIVX = divided;

endmodule
