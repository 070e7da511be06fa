// Voted synchronizer chains: single upsets masked and not reported, a held chain reported while it lasts.
module tb_sync2_tmr;
  localparam int W      = 5;
  localparam int REPORT = 4;

  logic         clk = 1'b0, mismatch;
  logic [W-1:0] d = '0, q, q_plain;
  int           errors = 0, checks = 0;

  hmd_sync2_tmr #(.W(W), .REPORT_CLOCKS(REPORT)) dut (.clk, .d, .q, .mismatch);

  // An instance with the report left open.
  hmd_sync2_tmr #(.W(W)) plain (.clk, .d, .q(q_plain));

  always #5 clk = !clk;

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL: %s (at %0t)", what, $time);
    end
  endtask

  function automatic logic [W-1:0] chain(input int copy, input int stage);
    case (copy * 2 + stage)
      0:       return dut.meta_a;
      1:       return dut.stable_a;
      2:       return dut.meta_b;
      3:       return dut.stable_b;
      4:       return dut.meta_c;
      default: return dut.stable_c;
    endcase
  endfunction

  task automatic flip(input int copy, input int stage, input int bit_index);
    case (copy * 2 + stage)
      0:       dut.meta_a[bit_index]   = !dut.meta_a[bit_index];
      1:       dut.stable_a[bit_index] = !dut.stable_a[bit_index];
      2:       dut.meta_b[bit_index]   = !dut.meta_b[bit_index];
      3:       dut.stable_b[bit_index] = !dut.stable_b[bit_index];
      4:       dut.meta_c[bit_index]   = !dut.meta_c[bit_index];
      default: dut.stable_c[bit_index] = !dut.stable_c[bit_index];
    endcase
  endtask

  // SINGLE UPSET
  // The vote holds and the disagreement ends within two clocks, before it would be reported.
  task automatic single(input int copy, input int stage, input int bit_index);
    logic seen;
    seen = 1'b0;
    @(negedge clk);
    flip(copy, stage, bit_index);
    for (int k = 0; k < REPORT + 3; k++) begin
      #1;
      if (q !== d || mismatch !== 1'b0) seen = 1'b1;
      @(negedge clk);
    end
    check($sformatf("upset of chain %0d stage %0d bit %0d masked and not reported", copy, stage, bit_index),
          !seen && chain(copy, 1) === d);
  endtask

  // HELD CHAIN
  // The first flop of one chain is held wrong for a number of clocks. The vote holds, and the
  // mismatch rises REPORT clocks after the last flops part and falls in the clock after they agree.
  task automatic held(input int copy, input int bit_index, input int clocks);
    int rise, fall, k;
    logic bad_q;
    rise  = -1;
    fall  = -1;
    bad_q = 1'b0;
    @(negedge clk);
    for (k = 0; k < clocks + REPORT + 6; k++) begin
      if (k < clocks && chain(copy, 0)[bit_index] === d[bit_index]) flip(copy, 0, bit_index);
      #1;
      if (q !== d) bad_q = 1'b1;
      if (mismatch === 1'b1 && rise < 0) rise = k;
      if (mismatch !== 1'b1 && rise >= 0 && fall < 0) fall = k;
      @(negedge clk);
    end
    if (clocks >= REPORT) begin
      check($sformatf("chain %0d held %0d clocks: reported from clock %0d to %0d, output voted",
                      copy, clocks, rise, fall),
            !bad_q && rise == REPORT + 1 && fall == clocks + 2);
    end else begin
      check($sformatf("chain %0d held %0d clocks: not reported, output voted", copy, clocks),
            !bad_q && rise < 0);
    end
  endtask

  initial begin
    // SETTLE AND TRACK A CHANGING INPUT
    repeat (4) @(negedge clk);
    for (int k = 0; k < 64; k++) begin
      d = W'(k * 7 + 3);
      repeat (3) begin
        @(negedge clk);
        check("no mismatch while the input changes", mismatch === 1'b0);
      end
      check("output follows the input", q === d && q_plain === d);
    end

    for (int copy = 0; copy < 3; copy++)
      for (int stage = 0; stage < 2; stage++)
        for (int b = 0; b < W; b++) single(copy, stage, b);

    for (int copy = 0; copy < 3; copy++) begin
      held(copy, copy, REPORT - 2);
      held(copy, copy + 1, REPORT);
      held(copy, 4, 40);
    end

    $display("tb_sync2_tmr: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "sync2_tmr");
    $finish;
  end
endmodule
