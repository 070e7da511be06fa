// Behavioral model of the edge clock synchronizer.
`timescale 1ns / 1ps
module ECLKSYNCB (
  input  ECLKI,
  input  STOP,
  output ECLKO
);

  // STOP is taken on a falling edge so that the output never carries a runt pulse.
  reg stopped = 1'b1;

  always @(negedge ECLKI) stopped <= STOP;

  assign ECLKO = ECLKI & ~stopped;

endmodule
