// Behavioral model of the 1:7 input gearbox, Q0 received first.
`timescale 1ns / 1ps
module IDDR71B #(
  parameter GSR = "ENABLED"
) (
  input  D,
  input  SCLK,
  input  ECLK,
  input  RST,
  input  ALIGNWD,
  output reg Q6, Q5, Q4, Q3, Q2, Q1, Q0
);

  reg [6:0] history = 7'd0;     // newest bit in bit 0
  reg [6:0] word = 7'd0;        // first received bit in bit 0
  reg       align_seen = 1'b0;
  reg       sclk_seen = 1'b0;
  integer   edges = 0;
  integer   offset = 0;

  initial {Q6, Q5, Q4, Q3, Q2, Q1, Q0} = 7'd0;

  // Every ECLK edge samples D. The edges are counted from the one that follows a rising SCLK,
  // and a word is cut when the count reaches offset.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      history = 7'd0;
      edges = 0;
    end else begin
      history = {history[5:0], D};
      if (SCLK && !sclk_seen) edges = 0;
      else                    edges = (edges == 6) ? 0 : edges + 1;
      sclk_seen = SCLK;
      if (edges == offset)
        word = {history[0], history[1], history[2], history[3], history[4], history[5], history[6]};
    end
  end

  // Each ALIGNWD pulse moves the word boundary by two bit times.
  always @(posedge SCLK or posedge RST) begin
    if (RST) begin
      {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= 7'd0;
      offset = 0;
      align_seen <= 1'b0;
    end else begin
      {Q6, Q5, Q4, Q3, Q2, Q1, Q0} <= word;
      if (ALIGNWD && !align_seen) offset = (offset + 2) % 7;
      align_seen <= ALIGNWD;
    end
  end

endmodule
