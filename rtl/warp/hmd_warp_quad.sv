// Quad selection of one eye's two lanes from the bank-order windows of the stored layers.
module hmd_warp_quad
  import hmd_warp_pkg::*;
(
  input  logic                      clk,
  input  logic [15:0][7:0]          scene,    // channel of the fragment's color
  input  logic [15:0][7:0]          sensor,
  input  logic [15:0][3:0]          symbol,
  input  sample_t [1:0][2:0]        sample,   // [lane][stored layer]
  output logic [1:0][2:0][3:0][7:0] quad      // [lane][stored layer][t11, t01, t10, t00]
);

  // Each lane takes the two bank rows of its quad, then the two banks of each row. A sample
  // that is not valid reads zeros.
  function automatic logic [3:0][7:0] quad_of(input logic [15:0][7:0] banks, input sample_t s);
    logic [3:0][7:0] top, bottom, q;
    for (int i = 0; i < 4; i++) begin
      top[i]    = banks[{s.by, 2'(i)}];
      bottom[i] = banks[{s.by + 2'd1, 2'(i)}];
    end
    q[0] = top[s.bx];
    q[1] = top[s.bx + 2'd1];
    q[2] = bottom[s.bx];
    q[3] = bottom[s.bx + 2'd1];
    return s.valid ? q : '0;
  endfunction

  logic [15:0][7:0] symbol_wide;

  always_comb
    for (int n = 0; n < 16; n++) symbol_wide[n] = {4'b0, symbol[n]};

  always_ff @(posedge clk)
    for (int p = 0; p < 2; p++) begin
      quad[p][0] <= quad_of(scene, sample[p][0]);
      quad[p][1] <= quad_of(sensor, sample[p][1]);
      quad[p][2] <= quad_of(symbol_wide, sample[p][2]);
    end

endmodule
