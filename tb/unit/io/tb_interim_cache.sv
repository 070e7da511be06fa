// Interim scene cache against a memory that serves tiles laid out as doc/formats.rst states.
`timescale 1ns / 1ps
module tb_interim_cache;

  import hmd_warp_pkg::SIDE_W;

  localparam real WARP_HALF = 5.556;
  localparam real MEM_HALF  = 4.167;
  localparam int  LINES     = 40;        // TEST_VLINES
  localparam int  FRAGMENTS = 20000;

  integer errors = 0;
  integer checks = 0;

  logic clk_warp = 1'b0, clk_mem = 1'b0;
  always #(WARP_HALF) clk_warp = !clk_warp;
  always #(MEM_HALF)  clk_mem  = !clk_mem;

  logic rst_warp = 1'b1, rst_mem = 1'b1;

  // DUT
  logic [2:0]             sweep_start = '0, sweep_busy;
  logic [2:0][1:0]        frame_buffer = '0;
  logic [1:0]             frag_valid, frag_ready, win_valid, win_ready;
  logic [1:0][2:0][11:0]  frag_win_x, frag_win_y;
  logic [1:0][2:0]        frag_win_en, win_masked;
  logic [1:0][SIDE_W-1:0] frag_side, win_side;
  logic [1:0][15:0][15:0] win_scene;
  logic [1:0][15:0][7:0]  win_sensor;
  logic [1:0][15:0][3:0]  win_symbol;
  logic [1:0]             miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][1:0]        miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][7:0]        miss_i, miss_j;
  logic [1:0][10:0]       miss_slot, fill_slot;
  logic [1:0][2:0]        fill_word;
  logic [1:0][31:0]       fill_data;

  hmd_interim_cache dut (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem, .active_lines(10'(LINES)),
    .sweep_start, .sweep_busy, .frame_buffer,
    .frag_valid, .frag_ready, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last
  );

  // SOURCE TEXELS
  function automatic logic [15:0] texel(input int buffer, input int x, input int y);
    int v;
    v = (x * 7919 + y * 104729 + buffer * 1299709) ^ (x << 5) ^ (y << 11);
    return 16'(v ^ (v >> 13));
  endfunction

  // MEMORY
  // Each part takes a miss when ready and returns its eight words in order after a delay, while
  // the part select of the tile must match the part that was asked.
  typedef struct {
    int buffer, i, j, slot, epoch;
  } request_t;

  request_t requests [2][$];
  integer   part_errors = 0;

  for (genvar p = 0; p < 2; p++) begin : g_part
    integer busy_until = 0, cycle = 0, word = 0;
    always @(posedge clk_mem) begin
      cycle <= cycle + 1;
      miss_ready[p] <= ($urandom % 4) != 0;
      if (miss_valid[p] && miss_ready[p]) begin
        request_t req;
        req.buffer = miss_buffer[p]; req.i = miss_i[p]; req.j = miss_j[p];
        req.slot = miss_slot[p]; req.epoch = miss_epoch[p];
        if (((req.i ^ (req.i >> 2) ^ req.j) & 1) != p) begin
          part_errors = part_errors + 1;
          if (part_errors < 5) $display("FAIL: tile %0d,%0d asked of part %0d", req.i, req.j, p);
        end
        requests[p].push_back(req);
      end
      fill_valid[p] <= 1'b0;
      if (requests[p].size() != 0 && cycle >= busy_until) begin
        request_t req;
        int n, r, c, y;
        logic [31:0] value;
        req = requests[p][0];
        for (int half = 0; half < 2; half++) begin
          n = 2 * word + half;
          r = n / 4;
          c = n % 4;
          y = 4 * req.j - (req.i % 4) + r;
          value[16 * half +: 16] = texel(req.buffer, 4 * req.i + c, y);
        end
        fill_valid[p] <= 1'b1;
        fill_word[p]  <= 3'(word);
        fill_data[p]  <= value;
        fill_slot[p]  <= 11'(req.slot);
        fill_epoch[p] <= 2'(req.epoch);
        fill_last[p]  <= word == 7;
        if (word == 7) begin
          word = 0;
          void'(requests[p].pop_front());
          busy_until <= cycle + 4 + ($urandom % 12);
        end else begin
          word = word + 1;
        end
      end
    end
  end

  // FRAGMENTS
  // Each eye walks its window along rows with small random steps, so tiles are hit, missed and
  // replaced, and the side payload carries the fragment number for the order check.
  typedef struct {
    int x, y, en, buffer;
  } sent_t;

  sent_t  sent [2][$];
  integer sent_count [2], taken_count [2];
  integer current_buffer = 1;
  logic   pause = 1'b0;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    integer x, y, presented;
    logic   holding;
    initial begin
      sent_count[e] = 0;
      taken_count[e] = 0;
      presented = 0;
      holding = 1'b0;
      x = -20;
      y = -6 + 3 * e;
      frag_valid[e] = 1'b0;
      frag_win_x[e] = '0;
      frag_win_y[e] = '0;
      frag_win_en[e] = '0;
      frag_side[e] = '0;
      wait (!rst_warp);
      while (sent_count[e] < FRAGMENTS) begin
        @(posedge clk_warp);
        if (holding && frag_ready[e]) begin
          sent_count[e] = sent_count[e] + 1;
          holding = 1'b0;
        end
        if (!holding && !pause && presented < FRAGMENTS && ($urandom % 8) != 0) begin
          sent_t item;
          x = x + ($urandom % 3);
          if (x > 1030) begin
            x = -20;
            y = y + 1 + ($urandom % 2);
            if (y > LINES + 4) y = -6;
          end
          item.x = x + ($urandom % 3) - 1;
          item.y = y + ($urandom % 5) - 2;
          item.en = ($urandom % 16) != 0;
          item.buffer = current_buffer;
          sent[e].push_back(item);
          presented = presented + 1;
          holding = 1'b1;
          frag_win_x[e][0] <= 12'(item.x);
          frag_win_y[e][0] <= 12'(item.y);
          frag_win_en[e]   <= {2'b00, 1'(item.en)};
          frag_side[e]     <= SIDE_W'(presented);
        end
        frag_valid[e] <= holding;
      end
    end
  end

  // WINDOW CHECK
  integer texel_errors = 0, order_errors = 0;

  always_comb win_ready = 2'b11;

  for (genvar e = 0; e < 2; e++) begin : g_check
    always @(posedge clk_warp) begin
      if (win_valid[e]) begin
        sent_t item;
        checks = checks + 1;
        if (sent[e].size() == 0) begin
          order_errors = order_errors + 1;
          $display("FAIL: eye %0d window without a fragment", e);
        end else begin
          item = sent[e].pop_front();
          taken_count[e] = taken_count[e] + 1;
          if (win_masked[e][0]) begin
            texel_errors = texel_errors + 1;
            $display("FAIL: eye %0d fragment %0d masked", e, taken_count[e]);
          end
          for (int n = 0; n < 16; n++) begin
            int tx, ty;
            logic [15:0] want;
            tx = item.x + n % 4;
            ty = item.y + n / 4;
            want = (item.en != 0 && tx >= 0 && tx < 1024 && ty >= 0 && ty < LINES)
                   ? texel(item.buffer, tx, ty) : 16'd0;
            if (win_scene[e][n] !== want) begin
              texel_errors = texel_errors + 1;
              if (texel_errors < 10)
                $display("FAIL: eye %0d window (%0d,%0d) buffer %0d texel %0d is %h, expected %h",
                         e, item.x, item.y, item.buffer, n, win_scene[e][n], want);
            end
          end
        end
      end
    end
  end

  // SEQUENCE
  initial begin
    repeat (10) @(posedge clk_mem);
    rst_mem = 1'b0;
    repeat (10) @(posedge clk_warp);
    rst_warp = 1'b0;
    frame_buffer[0] = 2'd1;

    // a new buffer latched in mid-run: the tags are swept and tiles come from the new buffer
    wait (sent_count[0] > FRAGMENTS / 2 && sent_count[1] > FRAGMENTS / 2);
    pause = 1'b1;
    wait (sent[0].size() == 0 && sent[1].size() == 0);
    @(posedge clk_warp);
    current_buffer = 2;
    frame_buffer[0] <= 2'd2;
    sweep_start[0] <= 1'b1;
    @(posedge clk_warp);
    sweep_start[0] <= 1'b0;
    @(posedge clk_warp);
    wait (!sweep_busy[0]);
    pause = 1'b0;

    wait (sent_count[0] >= FRAGMENTS && sent_count[1] >= FRAGMENTS);
    wait (sent[0].size() == 0 && sent[1].size() == 0);
    repeat (20) @(posedge clk_warp);
    if (texel_errors != 0) errors = errors + 1;
    if (part_errors != 0) errors = errors + 1;
    if (order_errors != 0) errors = errors + 1;
    $display("tb_interim_cache: %0d windows checked, %0d texel errors, %0d part errors, %0d at %0t",
             checks, texel_errors, part_errors, order_errors, $realtime);
    $display("%0d passed, %0d failed", errors == 0 ? 3 : 3 - errors, errors);
    $finish;
  end

  initial begin
    #(20_000_000);
    $display("FAIL: time-out with %0d and %0d fragments sent", sent_count[0], sent_count[1]);
    $display("0 passed, 1 failed");
    $finish;
  end

endmodule
