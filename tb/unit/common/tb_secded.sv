module tb_secded #(
  parameter int K = 64
);
  localparam int N = hmd_pkg::secded_width(K);
  logic [K-1:0] data, dout; logic [N-1:0] code, bad; logic se, de;
  hmd_secded_enc #(.K(K)) enc(.data(data), .code(code));
  hmd_secded_dec #(.K(K)) dec(.code(bad), .data(dout), .single_err(se), .double_err(de));
  int errors = 0;
  initial begin
    for (int t = 0; t < 200; t++) begin
      data = {$urandom, $urandom};
      #1 bad = code; #1;
      if (dout !== data || se || de) errors++;
      for (int b = 0; b < N; b++) begin
        bad = code; bad[b] = ~bad[b]; #1;
        if (dout !== data || !se || de) errors++;
      end
      bad = code; bad[t % N] ^= 1; bad[(t + 7) % N] ^= 1; #1;
      if (se || !de) errors++;
    end
    $display("N=%0d errors=%0d", N, errors);
    if (errors != 0) $fatal(1, "secded");
    $finish;
  end
endmodule
