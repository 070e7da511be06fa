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

  always_comb begin
    syndrome = code[K +: R];
    for (int d = 0; d < K; d++)
      for (int k = 0; k < R; k++)
        if (((hmd_pkg::secded_position(d) >> k) & 1) != 0) syndrome[k] ^= code[d];
  end

  assign parity = ^code;

  always_comb begin
    data = code[K-1:0];
    for (int d = 0; d < K; d++)
      if (parity && syndrome == R'(hmd_pkg::secded_position(d))) data[d] = ~code[d];
  end

  assign single_err = parity;
  assign double_err = !parity && (syndrome != '0);

endmodule
