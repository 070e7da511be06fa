// Reset synchronizer chains: release skew and single upsets not reported, a held chain reported.
module tb_reset_sync;
  localparam int REPORT = 4;

  logic clk = 1'b0, arst_n = 1'b0, rst, mismatch;
  int   errors = 0, checks = 0;

  hmd_reset_sync #(.REPORT_CLOCKS(REPORT)) dut (.clk, .arst_n, .rst, .mismatch);

  always #5 clk = !clk;

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL: %s (at %0t)", what, $time);
    end
  endtask

  function automatic logic [2:0] chain(input int copy);
    case (copy)
      0:       return dut.chain_a;
      1:       return dut.chain_b;
      default: return dut.chain_c;
    endcase
  endfunction

  task automatic set_chain(input int copy, input logic [2:0] value);
    case (copy)
      0:       dut.chain_a = value;
      1:       dut.chain_b = value;
      default: dut.chain_c = value;
    endcase
  endtask

  // RELEASE
  // The reset is released a little after a falling edge. With skew, one chain is put back to
  // all ones in the first clock, as a chain whose first flop missed the release would be.
  task automatic release_reset(input int late_copy, output int released_at, output logic seen);
    seen = 1'b0;
    @(negedge clk);
    arst_n = 1'b0;
    repeat (3) @(negedge clk);
    #1 arst_n = 1'b1;
    released_at = -1;
    for (int k = 0; k < 12; k++) begin
      @(posedge clk);
      #1;
      if (k == 0 && late_copy >= 0) set_chain(late_copy, 3'b111);
      if (mismatch === 1'b1) seen = 1'b1;
      if (!rst && released_at < 0) released_at = k + 1;
    end
  endtask

  // SINGLE UPSET
  task automatic single(input int copy, input int stage);
    logic seen;
    seen = 1'b0;
    @(negedge clk);
    set_chain(copy, chain(copy) ^ (3'b001 << stage));
    for (int k = 0; k < REPORT + 4; k++) begin
      #1;
      if (rst !== 1'b0 || mismatch !== 1'b0) seen = 1'b1;
      @(negedge clk);
    end
    check($sformatf("upset of chain %0d flop %0d masked and not reported", copy, stage), !seen);
  endtask

  // HELD CHAIN
  // The first flop of one chain is held set for a number of clocks after the release.
  task automatic held(input int copy, input int clocks);
    int   rise, fall;
    logic bad_rst;
    rise    = -1;
    fall    = -1;
    bad_rst = 1'b0;
    @(negedge clk);
    for (int k = 0; k < clocks + REPORT + 8; k++) begin
      if (k < clocks) set_chain(copy, chain(copy) | 3'b001);
      #1;
      if (rst !== 1'b0) bad_rst = 1'b1;
      if (mismatch === 1'b1 && rise < 0) rise = k;
      if (mismatch !== 1'b1 && rise >= 0 && fall < 0) fall = k;
      @(negedge clk);
    end
    if (clocks >= REPORT + 2)
      check($sformatf("chain %0d held %0d clocks: reported from clock %0d to %0d, reset voted",
                      copy, clocks, rise, fall),
            !bad_rst && rise == REPORT + 2 && fall == clocks + 3);
    else
      check($sformatf("chain %0d held %0d clocks: not reported, reset voted", copy, clocks),
            !bad_rst && rise < 0);
  endtask

  initial begin
    int   released_at;
    logic seen;

    release_reset(-1, released_at, seen);
    check($sformatf("released on the third clock (%0d)", released_at), released_at == 3);
    check("no mismatch at a clean release", !seen);
    for (int copy = 0; copy < 3; copy++) begin
      release_reset(copy, released_at, seen);
      check($sformatf("chain %0d a clock late: released on the third clock (%0d)", copy, released_at),
            released_at == 3);
      check($sformatf("chain %0d a clock late: not reported", copy), !seen);
    end

    for (int copy = 0; copy < 3; copy++)
      for (int stage = 0; stage < 3; stage++) single(copy, stage);

    for (int copy = 0; copy < 3; copy++) begin
      held(copy, 2);
      held(copy, 40);
    end

    // a chain held out of reset while the others are in it
    begin
      logic reported, voted;
      reported = 1'b0;
      voted    = 1'b1;
      @(negedge clk);
      arst_n = 1'b0;
      #1;
      for (int k = 0; k < 12; k++) begin
        set_chain(1, 3'b000);
        #1;
        if (rst !== 1'b1) voted = 1'b0;
        if (mismatch === 1'b1) reported = 1'b1;
        @(negedge clk);
      end
      check("a chain held out of reset during the reset is reported, reset voted", reported && voted);
    end

    $display("tb_reset_sync: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "reset_sync");
    $finish;
  end
endmodule
