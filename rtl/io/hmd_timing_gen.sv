// Output video timing, one generator for both panels.
module hmd_timing_gen
  import hmd_pkg::*;
(
  input  logic        clk,              // clk_pix
  input  logic        rst,
  input  logic [9:0]  active_lines,     // TEST_VLINES, taken in line 0 and at the end of a frame
  output logic [10:0] h,                // 0 is the first active pixel
  output logic [9:0]  v,                // 0 is the first active line
  output logic [9:0]  v_active,         // active lines of the running frame
  output logic        de,
  output logic        hsync_n,
  output logic        vsync_n,
  output logic        line_start,
  output logic        frame_start,
  output logic        tmr_mismatch
);

  localparam int HS_BEGIN = H_ACTIVE + H_FRONT;
  localparam int HS_END   = HS_BEGIN + H_SYNC;

  // COUNTERS
  logic [10:0] h_next;
  logic [9:0]  v_next, lines_next, lines_request;
  logic        line_end, frame_end, rebase;
  logic [2:0]  mismatch;

  assign lines_request = (active_lines == '0 || active_lines > 10'(V_ACTIVE)) ? 10'(V_ACTIVE)
                                                                              : active_lines;

  // The first blanking line moves to the requested count at its end. After a reset the generator
  // starts there with 768 lines, and a short TEST_VLINES frame would otherwise run a blanking
  // of the wrong lines that the warp cannot place.
  assign line_end  = h == 11'(H_TOTAL - 1);
  assign frame_end = line_end && v == v_active + 10'(V_BLANK - 1);
  assign rebase    = line_end && v == v_active && lines_request != v_active;
  assign h_next    = line_end ? '0 : h + 11'd1;
  assign v_next    = frame_end ? '0 : rebase ? lines_request + 10'd1 : line_end ? v + 10'd1 : v;

  // Line 0 lies below any line count, so the count can change there without cutting the frame.
  assign lines_next    = (frame_end || v == '0 || rebase) ? lines_request : v_active;

  hmd_tmr_reg #(.W(11)) h_reg (
    .clk, .rst, .en(1'b1), .d(h_next), .q(h), .mismatch(mismatch[0])
  );
  // After a reset the generator starts at line 768, the first blanking line, so the frame's latch
  // and warm-up run before its first active line and a TEST_VLINES write lands in time for it.
  hmd_tmr_reg #(.W(10), .INIT(10'(V_ACTIVE))) v_reg (
    .clk, .rst, .en(1'b1), .d(v_next), .q(v), .mismatch(mismatch[1])
  );
  hmd_tmr_reg #(.W(10), .INIT(10'(V_ACTIVE))) lines_reg (
    .clk, .rst, .en(1'b1), .d(lines_next), .q(v_active), .mismatch(mismatch[2])
  );

  assign tmr_mismatch = |mismatch;

  // SYNCS
  logic [9:0] vs_begin;
  assign vs_begin = v_active + 10'(V_FRONT);

  assign de          = h < 11'(H_ACTIVE) && v < v_active;
  assign hsync_n     = !(h >= 11'(HS_BEGIN) && h < 11'(HS_END));
  // Vertical sync changes on the leading edge of horizontal sync.
  logic after_hs;
  assign after_hs    = h >= 11'(HS_BEGIN);
  assign vsync_n     = !((v == vs_begin && after_hs) || (v > vs_begin && v < vs_begin + 10'(V_SYNC))
                         || (v == vs_begin + 10'(V_SYNC) && !after_hs));
  assign line_start  = h == '0;
  assign frame_start = h == '0 && v == '0;

endmodule
