// The small triplicated block among plain flops of the same clock, so copies can swap sites.
module tmr_crowd (
  input  logic       clk,
  input  logic       arst_n,
  input  logic       en,
  input  logic [7:0] d,
  input  logic [3:0] level,
  output logic [7:0] q,
  output logic [3:0] level_q,
  output logic       mismatch,
  output logic       rst,
  output logic [7:0] crowd_q
);

  logic [255:0] shift;
  logic [255:0] mixed;
  logic [63:0]  free_run;
  logic [63:0]  held;

  tmr_block block (.clk, .arst_n, .en, .d, .level, .q, .level_q, .mismatch, .rst);

  always_ff @(posedge clk) begin
    if (rst) begin
      shift <= '0;
      mixed <= '0;
    end else begin
      shift <= {shift[254:0], d[0]};
      mixed <= {mixed[254:0], mixed[255]} ^ ({256{en}} & {32{d}}) ^ shift;
    end
  end

  // Flops of the control sets of the synchronizers: no reset, and the asynchronous reset.
  always_ff @(posedge clk)
    free_run <= {free_run[62:0], ^d};

  always_ff @(posedge clk or negedge arst_n)
    if (!arst_n) held <= '1;
    else         held <= {held[62:0], ~^d};

  always_comb
    for (int i = 0; i < 8; i++)
      crowd_q[i] = ^mixed[32*i +: 32] ^ free_run[8*i] ^ held[8*i];

endmodule
