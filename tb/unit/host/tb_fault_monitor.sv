// Fault monitor across four clocks: upset counts, persistent disagreements and the fault latch.
`timescale 1ns / 1ps
module tb_fault_monitor;

  localparam int    DOMAINS = 3;          // clk_mem, clk_scene, clk_pix
  localparam int    EVENTS  = 2;
  localparam int    WARP_EVENTS = 3;
  localparam real   FAULT_BOUND_NS = 500.0;

  integer errors = 0;
  integer checks = 0;

  // CLOCKS
  // clk_warp 90 MHz, clk_mem 120 MHz, the scene a little slow and the pixel clock exact, so the
  // phases drift through each other.
  logic clk_warp = 1'b0, clk_mem = 1'b0, clk_scene = 1'b0, clk_pix = 1'b0;
  always #(5.556) clk_warp = !clk_warp;
  always #(4.167) clk_mem = !clk_mem;
  always #(7.701) clk_scene = !clk_scene;
  always #(7.692) clk_pix = !clk_pix;

  logic [DOMAINS-1:0] domain_clk;
  assign domain_clk = {clk_pix, clk_scene, clk_mem};

  // DUT
  logic                           arst_n = 1'b0;
  logic                           warp_mismatch = 1'b0;
  logic [WARP_EVENTS-1:0]         warp_corrected = '0, warp_uncorrectable = '0, warp_detected = '0;
  logic [DOMAINS-1:0]             domain_mismatch = '0;
  logic [DOMAINS-1:0][EVENTS-1:0] domain_corrected = '0, domain_uncorrectable = '0;
  logic [15:0]                    corrected_count, uncorrectable_count;
  logic                           fault;

  hmd_fault_monitor #(.DOMAINS(DOMAINS), .EVENTS(EVENTS), .WARP_EVENTS(WARP_EVENTS)) dut (
    .arst_n, .clk_warp, .warp_mismatch, .warp_corrected, .warp_uncorrectable, .warp_detected,
    .domain_clk, .domain_mismatch, .domain_corrected, .domain_uncorrectable,
    .corrected_count, .uncorrectable_count, .fault
  );

  // CROSSING RATE
  // doc/clocks.rst: the gray counts that leave clk_mem step at most once every four clk_mem
  // clocks, so clk_warp sees each step.
  logic [3:0] mem_gray, mem_gray_last;
  int         mem_since = 100, mem_steps = 0, mem_fast_steps = 0;

  assign mem_gray = {dut.g_domain[0].state.uncorrectable.gray, dut.g_domain[0].state.corrected.gray};

  always @(posedge clk_mem) begin
    mem_gray_last <= mem_gray;
    if (mem_gray != mem_gray_last && arst_n) begin
      mem_steps <= mem_steps + 1;
      if (mem_since < 4) mem_fast_steps <= mem_fast_steps + 1;
      mem_since <= 1;
    end else begin
      mem_since <= mem_since + 1;
    end
  end

  // HELPERS
  task automatic check(input string what, input logic ok);
    checks = checks + 1;
    if (!ok) begin
      errors = errors + 1;
      $display("FAIL: %s (at %0t)", what, $time);
    end
  endtask

  task automatic board_reset;
    #(20);
    arst_n = 1'b0;
    #(200);
    arst_n = 1'b1;
    #(300);
  endtask

  // Domain 0 to 2 are the source domains, 3 is clk_warp. Inputs change at a falling edge of
  // their own clock, so every pulse covers exactly the clocks asked for.
  task automatic at_fall(input int domain);
    case (domain)
      0: @(negedge clk_mem);
      1: @(negedge clk_scene);
      2: @(negedge clk_pix);
      default: @(negedge clk_warp);
    endcase
  endtask

  task automatic disagree(input int domain, input int clocks);
    at_fall(domain);
    if (domain == 3) warp_mismatch = 1'b1;
    else domain_mismatch[domain] = 1'b1;
    repeat (clocks) at_fall(domain);
    if (domain == 3) warp_mismatch = 1'b0;
    else domain_mismatch[domain] = 1'b0;
  endtask

  // Every input held for the given number of clocks of its domain.
  task automatic events(input int domain, input logic [EVENTS-1:0] corrected,
                        input logic [EVENTS-1:0] uncorrectable, input int clocks);
    at_fall(domain);
    domain_corrected[domain]     = corrected;
    domain_uncorrectable[domain] = uncorrectable;
    repeat (clocks) at_fall(domain);
    domain_corrected[domain]     = '0;
    domain_uncorrectable[domain] = '0;
  endtask

  task automatic settle;
    #(3000);
  endtask

  string name [4] = '{"clk_mem", "clk_scene", "clk_pix", "clk_warp"};

  initial begin
    logic [15:0] corrected_before, uncorrectable_before;
    realtime     start, seen;

    board_reset();
    check("counts zero after the board reset", corrected_count == 0 && uncorrectable_count == 0);
    check("fault low after the board reset", !fault);

    // ONE-CLOCK DISAGREEMENTS
    for (int domain = 0; domain < 4; domain++) begin
      corrected_before = corrected_count;
      disagree(domain, 1);
      settle();
      check($sformatf("one-clock disagreement in %s counts one corrected", name[domain]),
            corrected_count == corrected_before + 1 && uncorrectable_count == 0 && !fault);
    end

    // a disagreement of 15 clocks is still corrected
    for (int domain = 0; domain < 4; domain++) begin
      corrected_before = corrected_count;
      disagree(domain, 15);
      settle();
      check($sformatf("15-clock disagreement in %s counts one corrected", name[domain]),
            corrected_count == corrected_before + 1 && uncorrectable_count == 0 && !fault);
    end

    // one-clock disagreements every other clock, in every domain at once
    corrected_before = corrected_count;
    fork
      for (int k = 0; k < 50; k++) begin disagree(0, 1); at_fall(0); end
      for (int k = 0; k < 30; k++) begin disagree(1, 1); at_fall(1); end
      for (int k = 0; k < 30; k++) begin disagree(2, 1); at_fall(2); end
      for (int k = 0; k < 40; k++) begin disagree(3, 1); at_fall(3); end
    join
    settle();
    check($sformatf("150 separate disagreements counted (%0d)", corrected_count - corrected_before),
          corrected_count == corrected_before + 150);

    // CORRECTED EVENTS
    // clk_mem events on both inputs in every clock for 40 clocks, faster than clk_warp
    corrected_before = corrected_count;
    fork
      events(0, 2'b11, 2'b00, 40);
      events(1, 2'b01, 2'b00, 25);
      events(2, 2'b10, 2'b00, 7);
      begin
        @(negedge clk_warp);
        warp_corrected = 3'b111;
        repeat (10) @(negedge clk_warp);
        warp_corrected = '0;
      end
    join
    settle();
    check($sformatf("142 corrected events counted (%0d)", corrected_count - corrected_before),
          corrected_count == corrected_before + 142 && uncorrectable_count == 0 && !fault);

    // a disagreement and an event of one domain in the same clock count two
    corrected_before = corrected_count;
    fork
      disagree(0, 1);
      events(0, 2'b01, 2'b00, 1);
    join
    settle();
    check("disagreement and event in one clock count two", corrected_count == corrected_before + 2);

    // DETECTED ON A READ
    @(negedge clk_warp);
    warp_detected = 3'b010;
    @(negedge clk_warp);
    warp_detected = '0;
    settle();
    check("a read double error sets the fault without a count",
          fault && uncorrectable_count == 0);
    board_reset();
    check("the board reset clears counts and fault",
          !fault && corrected_count == 0 && uncorrectable_count == 0);

    // UNCORRECTABLE EVENTS
    for (int domain = 0; domain < 4; domain++) begin
      board_reset();
      if (domain == 3) begin
        @(negedge clk_warp);
        warp_uncorrectable = 3'b100;
        @(negedge clk_warp);
        warp_uncorrectable = '0;
      end else begin
        events(domain, 2'b00, 2'b10, 1);
      end
      settle();
      check($sformatf("double error in %s counts one uncorrectable and sets the fault", name[domain]),
            uncorrectable_count == 1 && corrected_count == 0 && fault);
    end
    board_reset();
    events(0, 2'b00, 2'b11, 30);
    settle();
    check($sformatf("60 clk_mem double errors counted (%0d)", uncorrectable_count),
          uncorrectable_count == 60);

    // PERSISTENT DISAGREEMENTS
    // A copy that stays wrong: the fault must rise within the bound, with one uncorrectable
    // count and no corrected one.
    for (int domain = 0; domain < 4; domain++) begin
      board_reset();
      at_fall(domain);
      if (domain == 3) warp_mismatch = 1'b1;
      else domain_mismatch[domain] = 1'b1;
      start = $realtime;
      while (!fault && $realtime - start < 5000.0) @(posedge clk_warp);
      seen = $realtime;
      $display("tb_fault_monitor: persistent disagreement in %s reaches the fault in %.1f ns",
               name[domain], seen - start);
      check($sformatf("persistent disagreement in %s reaches the fault within %.0f ns",
                      name[domain], FAULT_BOUND_NS), fault && seen - start <= FAULT_BOUND_NS);
      #(2000);
      warp_mismatch = 1'b0;
      domain_mismatch = '0;
      settle();
      check($sformatf("persistent disagreement in %s counts one uncorrectable only", name[domain]),
            uncorrectable_count == 1 && corrected_count == 0);
    end

    // SATURATION
    board_reset();
    @(negedge clk_warp);
    warp_corrected = 3'b111;
    repeat (22000) @(negedge clk_warp);
    warp_corrected = '0;
    settle();
    check("corrected count saturates at all ones", corrected_count == 16'hffff);

    check($sformatf("clk_mem crossing steps no faster than every 4 clocks (%0d of %0d steps)",
                    mem_fast_steps, mem_steps), mem_fast_steps == 0 && mem_steps > 100);
    $display("tb_fault_monitor: %0d checks, %0d errors", checks, errors);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
