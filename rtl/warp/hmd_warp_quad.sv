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

  // Two neighbours x[s] and x[s + 1 mod 4] of four, rotated by s[1] and then by s[0]. The second
  // step shares its middle input between the two outputs, so the pair takes five 2:1 multiplexers
  // where two 4:1 multiplexers would take six.
  function automatic logic [1:0][7:0] pair_of(input logic [3:0][7:0] x, input logic [1:0] s);
    logic [2:0][7:0] half;
    half[0] = s[1] ? x[2] : x[0];
    half[1] = s[1] ? x[3] : x[1];
    half[2] = s[1] ? x[0] : x[2];
    pair_of[0] = s[0] ? half[1] : half[0];
    pair_of[1] = s[0] ? half[2] : half[1];
  endfunction

  // Each lane takes the two bank rows of its quad, then the two banks of each row. A sample
  // that is not valid reads zeros.
  function automatic logic [3:0][7:0] quad_of(input logic [15:0][7:0] banks, input sample_t s);
    logic [1:0][3:0][7:0] rows;     // [top, bottom][bank column]
    logic [1:0][7:0]      top, bottom;
    for (int c = 0; c < 4; c++) begin
      logic [1:0][7:0] column;
      column     = pair_of({banks[12 + c], banks[8 + c], banks[4 + c], banks[c]}, s.by);
      rows[0][c] = column[0];
      rows[1][c] = column[1];
    end
    top    = pair_of(rows[0], s.bx);
    bottom = pair_of(rows[1], s.bx);
    return s.valid ? {bottom[1], bottom[0], top[1], top[0]} : '0;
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
