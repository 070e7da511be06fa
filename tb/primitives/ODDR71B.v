// Behavioral model of the 7:1 output gearbox, D0 sent first.
`timescale 1ns / 1ps
module ODDR71B #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  ECLK,
  input  RST,
  input  D6, D5, D4, D3, D2, D1, D0,
  output reg Q
);

  reg [6:0] word_sclk = 7'd0;   // D0 in bit 0
  reg [6:0] shift = 7'd0;
  reg       sclk_seen = 1'b0;
  integer   slot = 0;

  initial Q = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) word_sclk <= 7'd0;
    else     word_sclk <= {D6, D5, D4, D3, D2, D1, D0};

  // The first ECLK edge after a rising SCLK starts a new word.
  always @(posedge ECLK or negedge ECLK or posedge RST) begin
    if (RST) begin
      shift = 7'd0;
      slot = 0;
      Q <= 1'b0;
    end else begin
      if (SCLK && !sclk_seen) begin
        shift = word_sclk;
        slot = 0;
      end
      sclk_seen = SCLK;
      Q <= shift[slot];
      slot = (slot == 6) ? 0 : slot + 1;
    end
  end

endmodule
