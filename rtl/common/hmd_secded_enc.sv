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

  for (genvar c = 0; c < R; c++) begin : g_check
    localparam logic [127:0] MASK = hmd_pkg::secded_mask(K, c);
    assign check[c] = ^(data & MASK[K-1:0]);
  end

  assign code = {^{check, data}, check, data};

endmodule
