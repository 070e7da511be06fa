// Extended Hamming SECDED encoder: data, then check bits, then overall parity.
module hmd_secded_enc #(
  parameter int K = 32,
  localparam int R = hmd_pkg::secded_checks(K),
  localparam int N = K + R + 1
) (
  input  logic [K-1:0] data,
  output logic [N-1:0] code
);

  logic [R-1:0] check;

  always_comb begin
    check = '0;
    for (int d = 0; d < K; d++)
      for (int k = 0; k < R; k++)
        if (((hmd_pkg::secded_position(d) >> k) & 1) != 0) check[k] ^= data[d];
  end

  assign code = {^{check, data}, check, data};

endmodule
