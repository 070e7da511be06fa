// Fault monitor with one chain of a gray-count crossing held: reported as persistent, single upsets not counted.
`timescale 1ns / 1ps
module tb_monitor_sync;
  localparam int  DOMAINS = 2;            // clk_mem, clk_pix
  localparam real FAULT_BOUND_NS = 500.0;

  logic clk_warp = 1'b0, clk_mem = 1'b0, clk_pix = 1'b0;
  always #(5.556) clk_warp = !clk_warp;
  always #(4.167) clk_mem = !clk_mem;
  always #(7.692) clk_pix = !clk_pix;

  logic                      arst_n = 1'b0;
  logic [DOMAINS-1:0][1:0]   no_events = '0;
  logic [15:0]               corrected_count, uncorrectable_count;
  logic                      fault;
  int                        errors = 0, checks = 0;

  hmd_fault_monitor #(.DOMAINS(DOMAINS), .EVENTS(2), .WARP_EVENTS(1)) dut (
    .arst_n, .clk_warp, .warp_mismatch(1'b0), .warp_corrected(1'b0), .warp_uncorrectable(1'b0),
    .warp_detected(1'b0), .domain_clk({clk_pix, clk_mem}), .domain_mismatch('0),
    .domain_corrected(no_events), .domain_uncorrectable(no_events),
    .corrected_count, .uncorrectable_count, .fault
  );

  task automatic check(input string what, input logic ok);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL: %s (at %0t)", what, $time);
    end
  endtask

  task automatic board_reset;
    arst_n = 1'b0;
    #(200);
    arst_n = 1'b1;
    #(500);
  endtask

  // One chain's first flop of one bit forced against the count for the given time.
  task automatic hold(input int domain, input int chain, input int bit_index, input real ns,
                      output real reported_ns);
    realtime start;
    start = $realtime;
    reported_ns = -1.0;
    while ($realtime - start < ns) begin
      @(negedge clk_warp);
      case (domain * 3 + chain)
        0: dut.g_domain[0].u_sync.meta_a[bit_index] = !dut.g_domain[0].u_sync.stable_b[bit_index];
        1: dut.g_domain[0].u_sync.meta_b[bit_index] = !dut.g_domain[0].u_sync.stable_c[bit_index];
        2: dut.g_domain[0].u_sync.meta_c[bit_index] = !dut.g_domain[0].u_sync.stable_a[bit_index];
        3: dut.g_domain[1].u_sync.meta_a[bit_index] = !dut.g_domain[1].u_sync.stable_b[bit_index];
        4: dut.g_domain[1].u_sync.meta_b[bit_index] = !dut.g_domain[1].u_sync.stable_c[bit_index];
        default: dut.g_domain[1].u_sync.meta_c[bit_index] = !dut.g_domain[1].u_sync.stable_a[bit_index];
      endcase
      if (fault && reported_ns < 0.0) reported_ns = $realtime - start;
    end
  endtask

  initial begin
    real reported;

    // SINGLE UPSETS
    // A chain flop flipped once differs for at most one clock: masked and not counted.
    board_reset();
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int b = 0; b < 4; b++) begin
        @(negedge clk_warp);
        if (domain == 0) dut.g_domain[0].u_sync.meta_b[b] = !dut.g_domain[0].u_sync.meta_b[b];
        else dut.g_domain[1].u_sync.stable_c[b] = !dut.g_domain[1].u_sync.stable_c[b];
        #(200);
      end
    #(1000);
    check($sformatf("single chain upsets leave the counts (%0d, %0d) and the fault clear",
                    corrected_count, uncorrectable_count),
          corrected_count == 0 && uncorrectable_count == 0 && !fault);

    // HELD CHAINS
    // Every chain of both crossings, each after its own board reset: one uncorrectable count and
    // the fault within the bound, and no corrected count.
    for (int domain = 0; domain < DOMAINS; domain++)
      for (int chain = 0; chain < 3; chain++) begin
        board_reset();
        hold(domain, chain, chain + domain, 1000.0, reported);
        #(1000);
        $display("tb_monitor_sync: chain %0d of crossing %0d held, fault after %.1f ns", chain, domain, reported);
        check($sformatf("held chain %0d of crossing %0d reaches the fault within %.0f ns", chain, domain,
                        FAULT_BOUND_NS), fault && reported >= 0.0 && reported <= FAULT_BOUND_NS);
        check($sformatf("held chain %0d of crossing %0d counts one uncorrectable only (%0d, %0d)", chain, domain,
                        corrected_count, uncorrectable_count),
              uncorrectable_count == 1 && corrected_count == 0);
      end

    $display("tb_monitor_sync: %0d checks, %0d errors", checks, errors);
    if (errors != 0) $fatal(1, "monitor_sync");
    $finish;
  end
endmodule
