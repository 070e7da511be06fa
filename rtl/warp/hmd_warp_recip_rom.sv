// Reciprocal table T[k] = round(2^24 / (256 + k)) with the step to T[k + 1].
module hmd_warp_recip_rom (
  input  logic        clk,
  input  logic        re,
  input  logic [7:0]  index,
  output logic [16:0] value,   // T[index]
  output logic [8:0]  step     // T[index] - T[index + 1]
);

  function automatic int recip(input int k);
    return ((1 << 25) / (256 + k) + 1) / 2;
  endfunction

  logic [25:0] table_rom [256];

  initial begin
    for (int k = 0; k < 256; k++)
      table_rom[k] = {9'(recip(k) - recip(k + 1)), 17'(recip(k))};
  end

  logic [25:0] entry;
  always_ff @(posedge clk)
    if (re) entry <= table_rom[index];

  assign value = entry[16:0];
  assign step  = entry[25:17];

endmodule
