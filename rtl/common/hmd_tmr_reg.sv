// Triplicated register with voted feedback into every copy.
module hmd_tmr_reg #(
  parameter int W = 1,
  parameter logic [W-1:0] INIT = '0
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         en,
  input  logic [W-1:0] d,
  output logic [W-1:0] q,
  output logic         mismatch
);

  logic [W-1:0] copy_a, copy_b, copy_c;
  logic [W-1:0] next;

  assign q    = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
  assign next = en ? d : q;

  // Keep on each process stops synthesis from merging the three copies.
  (* keep *) always_ff @(posedge clk) copy_a <= rst ? INIT : next;
  (* keep *) always_ff @(posedge clk) copy_b <= rst ? INIT : next;
  (* keep *) always_ff @(posedge clk) copy_c <= rst ? INIT : next;

  // Copies are compared by their parities, which costs about a third less than comparing every
  // bit and still sees any single upset.
  logic parity_a, parity_b, parity_c;
  assign parity_a = ^copy_a;
  assign parity_b = ^copy_b;
  assign parity_c = ^copy_c;
  assign mismatch = (parity_a ^ parity_b) | (parity_b ^ parity_c);

endmodule
