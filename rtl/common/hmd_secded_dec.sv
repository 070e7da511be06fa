// Extended Hamming SECDED decoder: corrects one error, flags two.
module hmd_secded_dec #(
  parameter int K = 32,
  localparam int R = hmd_pkg::secded_checks(K),
  localparam int N = K + R + 1
) (
  input  logic [N-1:0] code,
  output logic [K-1:0] data,
  output logic         single_err,
  output logic         double_err
);

  logic [R-1:0] syndrome;
  logic         parity;

  for (genvar c = 0; c < R; c++) begin : g_syndrome
    localparam logic [127:0] MASK = hmd_pkg::secded_mask(K, c);
    assign syndrome[c] = code[K + c] ^ ^(code[K-1:0] & MASK[K-1:0]);
  end

  assign parity = ^code;

  for (genvar d = 0; d < K; d++) begin : g_correct
    localparam int POSITION = hmd_pkg::secded_position(d);
    assign data[d] = code[d] ^ (parity && syndrome == R'(POSITION));
  end

  assign single_err = parity;
  assign double_err = !parity && (syndrome != '0);

endmodule
