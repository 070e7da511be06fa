// Behavioral model of the single-rate DDR output register, D0 in the high phase.
`timescale 1ns / 1ps
module ODDRX1F #(
  parameter GSR = "ENABLED"
) (
  input  SCLK,
  input  RST,
  input  D0,
  input  D1,
  output Q
);

  reg rise_data = 1'b0;
  reg fall_data = 1'b0;
  reg fall_hold = 1'b0;

  always @(posedge SCLK or posedge RST)
    if (RST) begin
      rise_data <= 1'b0;
      fall_data <= 1'b0;
    end else begin
      rise_data <= D0;
      fall_data <= D1;
    end

  always @(negedge SCLK or posedge RST)
    if (RST) fall_hold <= 1'b0;
    else     fall_hold <= fall_data;

  assign Q = SCLK ? rise_data : fall_hold;

endmodule
