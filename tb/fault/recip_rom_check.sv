// Every single upset of the reciprocal table is corrected on read and every double one flagged.
module recip_rom_check;

  logic        clk = 1'b0;
  logic        re = 1'b0;
  logic [7:0]  index = '0;
  logic [16:0] value;
  logic [8:0]  step;
  logic        single_err, double_err;

  hmd_warp_recip_rom dut (.*);

  localparam int N = hmd_pkg::secded_width(26);

  function automatic int recip(input int k);
    return ((1 << 25) / (256 + k) + 1) / 2;
  endfunction

  int errors = 0, reads = 0;

  task automatic read_word(input int k, input bit want_single, input bit want_double, input bit want_value);
    index = 8'(k);
    re    = 1'b1;
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    re = 1'b0;
    #1;
    reads++;
    if (want_value && (value != 17'(recip(k)) || step != 9'(recip(k) - recip(k + 1)))) begin
      if (errors++ < 10) $display("FAIL word %0d: value %0d step %0d", k, value, step);
    end
    if (single_err != want_single || double_err != want_double) begin
      if (errors++ < 10) $display("FAIL word %0d: single_err %b double_err %b", k, single_err, double_err);
    end
  endtask

  initial begin
    logic [N-1:0] good;

    // CLEAN TABLE
    for (int k = 0; k < 256; k++) read_word(k, 1'b0, 1'b0, 1'b1);

    // SINGLE UPSETS
    for (int k = 0; k < 256; k++)
      for (int b = 0; b < N; b++) begin
        good = dut.table_rom[k];
        dut.table_rom[k] = good ^ (N'(1) << b);
        read_word(k, 1'b1, 1'b0, 1'b1);
        dut.table_rom[k] = good;
      end

    // DOUBLE UPSETS
    for (int k = 0; k < 256; k += 17)
      for (int b = 0; b < N; b++)
        for (int c = b + 1; c < N; c++) begin
          good = dut.table_rom[k];
          dut.table_rom[k] = good ^ (N'(1) << b) ^ (N'(1) << c);
          read_word(k, 1'b0, 1'b1, 1'b0);
          dut.table_rom[k] = good;
        end

    // No read, no flag.
    #1 clk = 1'b1;
    #1 clk = 1'b0;
    #1;
    if (single_err || double_err) begin
      errors++;
      $display("FAIL error flag without a read");
    end

    if (errors) $display("FAIL recip_rom_check: %0d errors in %0d reads", errors, reads);
    else $display("PASS recip_rom_check: %0d reads, every single upset corrected, every double flagged", reads);
    $finish;
  end

endmodule
