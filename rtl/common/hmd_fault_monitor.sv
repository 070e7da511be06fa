// Upset counting and the fault latch for the TMR and check-bit events of every clock domain.
module hmd_fault_monitor #(
  parameter int DOMAINS     = 3,        // source domains other than clk_warp
  parameter int EVENTS      = 2,        // event inputs of each source domain
  parameter int WARP_EVENTS = 3,
  parameter int RUN_LIMIT   = 16,       // clocks of disagreement taken as persistent
  parameter int STEP_CLOCKS = 4         // source clocks between steps of a crossing count
) (
  input  logic                           arst_n,                // board reset

  input  logic                           clk_warp,
  input  logic                           warp_mismatch,         // levels, ORed per domain
  input  logic [WARP_EVENTS-1:0]         warp_corrected,        // pulses
  input  logic [WARP_EVENTS-1:0]         warp_uncorrectable,
  input  logic [WARP_EVENTS-1:0]         warp_detected,         // read double errors, not counted

  input  logic [DOMAINS-1:0]             domain_clk,
  input  logic [DOMAINS-1:0]             domain_mismatch,
  input  logic [DOMAINS-1:0][EVENTS-1:0] domain_corrected,
  input  logic [DOMAINS-1:0][EVENTS-1:0] domain_uncorrectable,

  output logic [15:0]                    corrected_count,       // clk_warp
  output logic [15:0]                    uncorrectable_count,
  output logic                           fault
);

  localparam int RUN_W     = $clog2(RUN_LIMIT) + 1;
  localparam int PENDING_W = 8;
  localparam int TIMER_W   = $clog2(STEP_CLOCKS) + 1;
  localparam int SUM_W     = $clog2(3 * DOMAINS + 2 * WARP_EVENTS + 2) + 1;

  // A disagreement run ends short (a corrected upset) or reaches the limit (a persistent one).
  typedef struct packed {
    logic [RUN_W-1:0] length;
  } run_t;

  function automatic run_t run_step(input run_t run, input logic seen);
    run_t next;
    next.length = !seen ? '0 : run.length == RUN_W'(RUN_LIMIT) ? run.length : run.length + 1'b1;
    return next;
  endfunction

  localparam int EVENT_W = $clog2(EVENTS + 2);

  function automatic logic [EVENT_W-1:0] count_ones(input logic [EVENTS-1:0] bits, input logic more);
    logic [EVENT_W-1:0] total;
    total = EVENT_W'(more);
    for (int i = 0; i < EVENTS; i++) total = total + EVENT_W'(bits[i]);
    return total;
  endfunction

  // SOURCE DOMAINS
  // Each domain counts its own events and passes them on as two 2-bit gray counts, one step at
  // most every STEP_CLOCKS clocks, so that clk_warp sees every step even from clk_mem. Events
  // that arrive faster wait in a saturating count.
  typedef struct packed {
    logic [PENDING_W-1:0] pending;
    logic [TIMER_W-1:0]   timer;
    logic [1:0]           gray;
  } crossing_t;

  function automatic crossing_t crossing_step(input crossing_t state,
                                              input logic [EVENT_W-1:0] events);
    crossing_t          next;
    logic [PENDING_W:0] total;
    logic               step;
    step  = state.pending != '0 && state.timer == TIMER_W'(STEP_CLOCKS - 1);
    total = {1'b0, state.pending} + (PENDING_W + 1)'(events) - (PENDING_W + 1)'(step);
    next.pending = total[PENDING_W] ? '1 : total[PENDING_W-1:0];
    next.timer   = step ? '0 : state.timer == TIMER_W'(STEP_CLOCKS - 1) ? state.timer
                                                                         : state.timer + 1'b1;
    next.gray    = step ? {state.gray[0], !state.gray[1]} : state.gray;
    return next;
  endfunction

  logic [DOMAINS-1:0][3:0] domain_gray;
  logic [DOMAINS-1:0]      gray_mismatch;         // clk_warp, chains of the gray counts apart

  for (genvar d = 0; d < DOMAINS; d++) begin : g_domain
    typedef struct packed {
      run_t               run;
      logic [EVENT_W-1:0] corrected_events;     // this clock's events, added next clock
      logic [EVENT_W-1:0] uncorrectable_events;
      crossing_t          corrected;
      crossing_t          uncorrectable;
    } source_t;

    logic    rst, seen, own_mismatch, reset_mismatch;
    source_t state, next;
    (* keep *) source_t copy_a, copy_b, copy_c;

    hmd_reset_sync u_reset (.clk(domain_clk[d]), .arst_n, .rst, .mismatch(reset_mismatch));

    // The OR of the domain's disagreements is registered once. An upset of this flop shows
    // as a one-clock disagreement and is counted like one.
    always_ff @(posedge domain_clk[d] or posedge rst)
      if (rst) seen <= 1'b0;
      else     seen <= domain_mismatch[d] || own_mismatch || reset_mismatch;

    always_comb begin
      logic short_end, persistent;
      short_end  = !seen && state.run.length != '0 && state.run.length != RUN_W'(RUN_LIMIT);
      persistent = seen && state.run.length == RUN_W'(RUN_LIMIT - 1);
      next.run                  = run_step(state.run, seen);
      next.corrected_events     = count_ones(domain_corrected[d], short_end);
      next.uncorrectable_events = count_ones(domain_uncorrectable[d], persistent);
      next.corrected            = crossing_step(state.corrected, state.corrected_events);
      next.uncorrectable        = crossing_step(state.uncorrectable, state.uncorrectable_events);
    end

    // The copies are reset asynchronously, so that the gray counts return to zero with the
    // board reset even while this domain's clock is stopped, as the clk_warp side does.
    (* keep *) always_ff @(posedge domain_clk[d] or posedge rst)
      if (rst) copy_a <= '0; else copy_a <= next;
    (* keep *) always_ff @(posedge domain_clk[d] or posedge rst)
      if (rst) copy_b <= '0; else copy_b <= next;
    (* keep *) always_ff @(posedge domain_clk[d] or posedge rst)
      if (rst) copy_c <= '0; else copy_c <= next;

    assign state        = (copy_a & copy_b) | (copy_b & copy_c) | (copy_a & copy_c);
    assign own_mismatch = |((copy_a ^ copy_b) | (copy_b ^ copy_c));

    hmd_sync2_tmr #(.W(4)) u_sync (
      .clk(clk_warp), .d({state.uncorrectable.gray, state.corrected.gray}), .q(domain_gray[d]),
      .mismatch(gray_mismatch[d])
    );
  end

  // WARP DOMAIN
  typedef struct packed {
    run_t                    run;
    logic [DOMAINS-1:0][3:0] last;      // binary of the last gray counts seen
    logic [SUM_W-1:0]        corrected_add;
    logic [SUM_W-1:0]        uncorrectable_add;
    logic [15:0]             corrected;
    logic [15:0]             uncorrectable;
    logic                    fault;
  } warp_t;

  logic  warp_rst, warp_seen, warp_own_mismatch, warp_reset_mismatch;
  warp_t warp_state, warp_next;

  hmd_reset_sync u_warp_reset (.clk(clk_warp), .arst_n, .rst(warp_rst), .mismatch(warp_reset_mismatch));

  always_ff @(posedge clk_warp)
    warp_seen <= !warp_rst && (warp_mismatch || warp_own_mismatch || |gray_mismatch
                               || warp_reset_mismatch);

  function automatic logic [1:0] gray_to_binary(input logic [1:0] gray);
    return {gray[1], gray[1] ^ gray[0]};
  endfunction

  function automatic logic [15:0] saturate(input logic [15:0] count, input logic [SUM_W-1:0] add);
    logic [16:0] total;
    total = 17'(count) + 17'(add);
    return total[16] ? '1 : total[15:0];
  endfunction

  always_comb begin
    logic [SUM_W-1:0] corrected_sum, uncorrectable_sum;
    logic             short_end, persistent;
    logic [1:0]       corrected_now, uncorrectable_now;

    short_end  = !warp_seen && warp_state.run.length != '0
                 && warp_state.run.length != RUN_W'(RUN_LIMIT);
    persistent = warp_seen && warp_state.run.length == RUN_W'(RUN_LIMIT - 1);

    corrected_sum     = SUM_W'(short_end);
    uncorrectable_sum = SUM_W'(persistent);
    for (int i = 0; i < WARP_EVENTS; i++) begin
      corrected_sum     = corrected_sum + SUM_W'(warp_corrected[i]);
      uncorrectable_sum = uncorrectable_sum + SUM_W'(warp_uncorrectable[i]);
    end

    // Counts cross gray, so the step since the last clock is the binary difference modulo 4.
    warp_next.last = warp_state.last;
    for (int d = 0; d < DOMAINS; d++) begin
      corrected_now     = gray_to_binary(domain_gray[d][1:0]);
      uncorrectable_now = gray_to_binary(domain_gray[d][3:2]);
      corrected_sum     = corrected_sum + SUM_W'(2'(corrected_now - warp_state.last[d][1:0]));
      uncorrectable_sum = uncorrectable_sum
                          + SUM_W'(2'(uncorrectable_now - warp_state.last[d][3:2]));
      warp_next.last[d] = {uncorrectable_now, corrected_now};
    end

    // The sums are registered before they are added to the counts.
    warp_next.run               = run_step(warp_state.run, warp_seen);
    warp_next.corrected_add     = corrected_sum;
    warp_next.uncorrectable_add = uncorrectable_sum;
    warp_next.corrected         = saturate(warp_state.corrected, warp_state.corrected_add);
    warp_next.uncorrectable     = saturate(warp_state.uncorrectable, warp_state.uncorrectable_add);
    warp_next.fault             = warp_state.fault || warp_state.uncorrectable_add != '0
                                  || |warp_detected;
  end

  hmd_tmr_reg #(.W($bits(warp_t))) u_warp_state (
    .clk(clk_warp), .rst(warp_rst), .en(1'b1), .d(warp_next), .q(warp_state),
    .mismatch(warp_own_mismatch)
  );

  assign corrected_count     = warp_state.corrected;
  assign uncorrectable_count = warp_state.uncorrectable;
  assign fault               = warp_state.fault;

endmodule
