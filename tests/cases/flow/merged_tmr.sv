// Three copies without keep: synthesis merges them, and the TMR check must fail.
module merged_tmr (
  input  logic       clk,
  input  logic       en,
  input  logic [3:0] d,
  output logic [3:0] q
);

  logic [3:0] copy_a, copy_b, copy_c;

  assign q = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);

  always_ff @(posedge clk) begin
    copy_a <= en ? d : q;
    copy_b <= en ? d : q;
    copy_c <= en ? d : q;
  end

endmodule
