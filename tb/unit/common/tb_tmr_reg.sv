// Single upsets in every copy of a triplicated register: masked, flagged for one clock, corrected.
module tb_tmr_reg;
  localparam int W = 7;

  logic         clk = 1'b0, rst = 1'b1, en = 1'b0, mismatch;
  logic [W-1:0] d = '0, q;
  int           errors = 0, upsets = 0;

  hmd_tmr_reg #(.W(W), .INIT(7'h2a)) dut (.clk, .rst, .en, .d, .q, .mismatch);

  always #5 clk = !clk;

  task automatic upset(input int copy, input int bit_index);
    logic [W-1:0] held;
    held = q;
    @(negedge clk);
    case (copy)
      0: dut.copy_a[bit_index] = !dut.copy_a[bit_index];
      1: dut.copy_b[bit_index] = !dut.copy_b[bit_index];
      default: dut.copy_c[bit_index] = !dut.copy_c[bit_index];
    endcase
    #1;
    if (q !== held || mismatch !== 1'b1) errors++;
    @(negedge clk);
    if (q !== held || mismatch !== 1'b0) errors++;
    upsets++;
  endtask

  initial begin
    repeat (2) @(negedge clk);
    rst = 1'b0;
    @(negedge clk);
    if (q !== 7'h2a || mismatch !== 1'b0) errors++;

    // HELD VALUE
    for (int c = 0; c < 3; c++)
      for (int b = 0; b < W; b++) upset(c, b);

    // LOADED EVERY CLOCK
    en = 1'b1;
    d  = 7'h55;
    @(negedge clk);
    for (int c = 0; c < 3; c++)
      for (int b = 0; b < W; b++) upset(c, b);

    $display("tmr_reg upsets=%0d errors=%0d", upsets, errors);
    if (errors != 0) $fatal(1, "tmr_reg");
    $finish;
  end
endmodule
