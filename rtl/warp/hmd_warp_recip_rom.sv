// Reciprocal table T[k] = round(2^24 / (256 + k)) with the step to T[k + 1], held as SECDED words.
module hmd_warp_recip_rom #(
  parameter bit OUTREG = 1'b0       // word registered ahead of the decoder, one more clock of latency
) (
  input  logic        clk,
  input  logic        re,
  input  logic [7:0]  index,
  output logic [16:0] value,          // T[index]
  output logic [8:0]  step,           // T[index] - T[index + 1]
  output logic        single_err,     // word read with one bit wrong, corrected
  output logic        double_err      // word read with two bits wrong
);

  localparam int K = 26;
  localparam int R = hmd_pkg::secded_checks(K);
  localparam int N = hmd_pkg::secded_width(K);

  function automatic int recip(input int k);
    return ((1 << 25) / (256 + k) + 1) / 2;
  endfunction

  // The masks are taken once, so that the table's initial loop stays within the elaboration limits
  // of synthesis. They are listed for the five check bits of 26 data bits.
  if (R != 5) begin : g_check_count
    $error("hmd_warp_recip_rom: %0d check bits, the masks list five", R);
  end

  localparam logic [127:0] MASK [R] = '{
    hmd_pkg::secded_mask(K, 0), hmd_pkg::secded_mask(K, 1), hmd_pkg::secded_mask(K, 2),
    hmd_pkg::secded_mask(K, 3), hmd_pkg::secded_mask(K, 4)
  };

  function automatic logic [N-1:0] encode(input logic [K-1:0] data);
    logic [R-1:0] check;
    for (int c = 0; c < R; c++) check[c] = ^(data & MASK[c][K-1:0]);
    return {^{check, data}, check, data};
  endfunction

  // TABLE
  // The words are constant, so nothing rewrites a corrected word. A single upset stays until the
  // image is loaded again and is corrected on every read.
  logic [N-1:0] table_rom [256];

  initial begin
    for (int k = 0; k < 256; k++)
      table_rom[k] = encode({9'(recip(k) - recip(k + 1)), 17'(recip(k))});
  end

  // READ AND CORRECT
  logic [N-1:0] word;
  logic         word_read;

  if (!OUTREG) begin : g_plain
    logic [N-1:0] code;
    logic         read_done;

    always_ff @(posedge clk) begin
      if (re) code <= table_rom[index];
      read_done <= re;
    end

    assign word      = code;
    assign word_read = read_done;

  end else begin : g_outreg
    // The block RAM's clock to output and the decoder do not fit one clock at 120 MHz, so the
    // word is registered once more before it is corrected.
    logic [1:0][N-1:0] code;
    logic [1:0]        read_done;

    always_ff @(posedge clk) begin
      if (re) code[0] <= table_rom[index];
      code[1]   <= code[0];
      read_done <= {read_done[0], re};
    end

    assign word      = code[1];
    assign word_read = read_done[1];
  end

  logic [K-1:0] entry;
  logic         code_single, code_double;

  hmd_secded_dec #(.K(K)) u_dec (
    .code(word), .data(entry), .single_err(code_single), .double_err(code_double)
  );

  assign value      = entry[16:0];
  assign step       = entry[25:17];
  assign single_err = word_read && code_single;
  assign double_err = word_read && code_double;

endmodule
