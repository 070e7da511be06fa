// Unit testbench of hmd_tile_cache: replays a protocol trace against an SDRAM port model.
`timescale 1ns / 1ps
module tb_cache;
  import hmd_warp_pkg::SIDE_W;

  parameter int WAYS = 4;

  localparam int LINES     = 768;
  localparam int LATENCY   = 14;        // clk_mem clocks from request to first word
  localparam int TIMEOUT   = 200000;

  // CLOCKS AND RESETS
  logic clk_warp = 0, clk_mem = 0;
  logic rst_warp = 1, rst_mem = 1;

  always #5.55 clk_warp = !clk_warp;
  always #4.15 clk_mem  = !clk_mem;

  // DUT
  logic [2:0]              sweep_start = '0;
  logic [2:0]              sweep_busy;
  logic [2:0][1:0]         frame_buffer = '0;
  logic [1:0]              frag_valid = '0, frag_ready;
  logic [1:0][2:0][11:0]   frag_win_x = '0, frag_win_y = '0;
  logic [1:0][2:0]         frag_win_en = '0;
  logic [1:0][SIDE_W-1:0]  frag_side = '0;
  logic [1:0]              win_valid, win_ready = '1;
  logic [1:0][15:0][15:0]  win_scene;
  logic [1:0][15:0][7:0]   win_sensor;
  logic [1:0][15:0][3:0]   win_symbol;
  logic [1:0][2:0]         win_masked;
  logic [1:0][SIDE_W-1:0]  win_side;
  logic [1:0]              miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][1:0]         miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][7:0]         miss_i, miss_j;
  logic [1:0][10:0]        miss_slot, fill_slot;
  logic [1:0][2:0]         fill_word;
  logic [1:0][31:0]        fill_data;
  logic                    parity_error, ecc_corrected, ecc_uncorrectable, mismatch_warp, mismatch_mem;

  hmd_tile_cache #(.WAYS(WAYS)) dut (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem,
    .active_lines(10'(LINES)), .sweep_start, .sweep_busy, .frame_buffer,
    .frag_valid, .frag_ready, .frag_win_x, .frag_win_y, .frag_win_en, .frag_side,
    .win_valid, .win_ready, .win_scene, .win_sensor, .win_symbol, .win_masked, .win_side,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .parity_error, .ecc_corrected, .ecc_uncorrectable,
    .tmr_mismatch_warp(mismatch_warp), .tmr_mismatch_mem(mismatch_mem)
  );

  // SDRAM CONTENTS
  int version [4];

  function automatic logic [15:0] texel(input int b, input int v, input int x, input int y);
    if (x < 0 || x >= 1024 || y < 0 || y >= LINES) return 16'h0;
    return 16'((x * 37 + y * 1031 + b * 20011 + v * 977) ^ (y << 7) ^ (v << 13));
  endfunction

  function automatic logic [31:0] tile_word(input int b, input int v, input int i, input int j, input int w);
    logic [31:0] word;
    for (int k = 0; k < 2; k++) begin
      int n, x, y;
      n = 2 * w + k;
      x = 4 * i + n % 4;
      y = 4 * j - i % 4 + n / 4;
      word[16*k +: 16] = texel(b, v, x, y);
    end
    return word;
  endfunction

  // PORT MODEL
  // Each part serves its requests in order and answers with eight words after LATENCY clocks. The
  // tile is read when the request is accepted. A part on hold keeps accepting but returns nothing.
  typedef struct {
    int slot, i, j, b, v, epoch, due;
  } req_t;

  req_t pending [2][$];
  bit   hold [2];
  int   mem_clock = 0;
  int   last_slot [int];          // by {buffer, i, j}
  int   words_sent [2];
  int   misses_seen = 0;

  assign miss_ready = '1;

  always @(posedge clk_mem) begin
    mem_clock <= mem_clock + 1;
    fill_valid <= '0;
    fill_last  <= '0;
    if (rst_mem) begin
      for (int p = 0; p < 2; p++) begin
        pending[p].delete();
        words_sent[p] = 0;
      end
    end else begin
      for (int p = 0; p < 2; p++) begin
        if (miss_valid[p] && miss_ready[p]) begin
          req_t r;
          r = '{slot: int'(miss_slot[p]), i: int'(miss_i[p]), j: int'(miss_j[p]), b: int'(miss_buffer[p]),
                v: version[int'(miss_buffer[p])], epoch: int'(miss_epoch[p]), due: mem_clock + LATENCY};
          pending[p].push_back(r);
          last_slot[r.b * 65536 + r.i * 256 + r.j] = r.slot;
          misses_seen++;
          if (((r.i + (r.i >> 2) + r.j) & 1) != p) $fatal(1, "FAIL miss for tile (%0d, %0d) sent to part %0d", r.i, r.j, p);
        end
        if (!hold[p] && pending[p].size() > 0 && pending[p][0].due <= mem_clock) begin
          req_t r;
          r = pending[p][0];
          fill_valid[p] <= 1'b1;
          fill_word[p]  <= 3'(words_sent[p]);
          fill_data[p]  <= tile_word(r.b, r.v, r.i, r.j, words_sent[p]);
          fill_slot[p]  <= 11'(r.slot);
          fill_epoch[p] <= 2'(r.epoch);
          fill_last[p]  <= words_sent[p] == 7;
          if (words_sent[p] == 7) begin
            words_sent[p] = 0;
            void'(pending[p].pop_front());
          end else begin
            words_sent[p]++;
          end
        end
      end
    end
  end

  // EXPECTED WINDOWS
  typedef struct {
    int x, y, b, v, side;
    bit may_mask, must_mask;
  } frag_t;

  frag_t expect_q [2][$];
  int    side_count = 0;
  int    checked = 0, masked_out = 0, errors = 0;
  int    cur_buffer = 0;
  int    parity_count = 0;

  always @(posedge clk_warp) begin
    for (int e = 0; e < 2; e++)
      if (win_valid[e] && win_ready[e] && !rst_warp) begin
        frag_t f;
        if (expect_q[e].size() == 0) begin
          $display("FAIL eye %0d: window with no fragment outstanding", e);
          errors++;
        end else begin
          f = expect_q[e].pop_front();
          if (int'(win_side[e]) != f.side) begin
            $display("FAIL eye %0d: fragment out of order (side %0d, expected %0d)", e, win_side[e], f.side);
            errors++;
          end
          if (win_masked[e][2:1] != 2'b11) begin
            $display("FAIL eye %0d: sensor or symbology not masked", e);
            errors++;
          end
          if (win_masked[e][0]) begin
            masked_out++;
            if (!f.may_mask) begin
              $display("FAIL eye %0d: fragment at (%0d, %0d) masked", e, f.x, f.y);
              errors++;
            end
          end else begin
            if (f.must_mask) begin
              $display("FAIL eye %0d: fragment at (%0d, %0d) not masked", e, f.x, f.y);
              errors++;
            end
            for (int n = 0; n < 16; n++)
              if (win_scene[e][n] != texel(f.b, f.v, f.x + n % 4, f.y + n / 4)) begin
                if (errors < 20)
                  $display("FAIL eye %0d: fragment at (%0d, %0d) texel %0d is %h, expected %h", e, f.x, f.y, n,
                           win_scene[e][n], texel(f.b, f.v, f.x + n % 4, f.y + n / 4));
                errors++;
              end
            checked++;
          end
        end
      end
  end

  // STEPS
  task automatic warp_clocks(input int n);
    repeat (n) @(posedge clk_warp);
  endtask

  // Offers of consecutive commands go out on consecutive clocks.
  realtime free_at = -1.0;

  task automatic offer(input bit [1:0] eyes, input int x, input int y);
    int waited;
    waited = 0;
    if ($realtime != free_at) @(negedge clk_warp);
    for (int e = 0; e < 2; e++)
      if (eyes[e]) begin
        frag_valid[e] = 1'b1;
        frag_win_x[e][0] = 12'(x);
        frag_win_y[e][0] = 12'(y);
        frag_win_en[e] = 3'b001;
        frag_side[e] = SIDE_W'(side_count + e);
      end
    // Sampled at the rising edge, changed at the falling one, as the DUT's flops see it.
    forever begin
      logic [1:0] taken;
      @(posedge clk_warp);
      taken = frag_valid & frag_ready;
      @(negedge clk_warp);
      for (int e = 0; e < 2; e++)
        if (taken[e]) begin
          expect_q[e].push_back('{x: x, y: y, b: cur_buffer, v: version[cur_buffer], side: side_count + e,
                                  may_mask: 0, must_mask: 0});
          frag_valid[e] = 1'b0;
        end
      if (frag_valid == '0) break;
      if (++waited > TIMEOUT) $fatal(1, "FAIL no frag_ready for %0d clocks", TIMEOUT);
    end
    free_at = $realtime;
    side_count = (side_count + 2) % (1 << SIDE_W);
  endtask

  task automatic drain();
    int waited;
    waited = 0;
    while (expect_q[0].size() > 0 || expect_q[1].size() > 0) begin
      @(posedge clk_warp);
      if (++waited > TIMEOUT)
        $fatal(1, "FAIL %0d and %0d fragments still queued after %0d clocks", expect_q[0].size(),
               expect_q[1].size(), TIMEOUT);
    end
  endtask

  task automatic latch(input int b);
    @(negedge clk_warp);
    frame_buffer[0] = 2'(b);
    sweep_start[0] = 1'b1;
    @(negedge clk_warp);
    sweep_start[0] = 1'b0;
    @(negedge clk_warp);
    while (sweep_busy[0]) @(negedge clk_warp);
    cur_buffer = b;
  endtask

  // FAULT INJECTION INTO A STORE
  int flip_eye = -1, flip_bank, flip_addr;

  for (genvar e = 0; e < 2; e++) begin : g_flip_eye
    for (genvar b = 0; b < 16; b++) begin : g_flip_bank
      always @(negedge clk_warp)
        if (flip_eye == e && flip_bank == b) begin
          dut.u_scene.g_eye[e].g_store[b].u_bank.mem[flip_addr][0] ^= 1'b1;
          flip_eye = -1;
        end
    end
  end

  // TRACE
  initial begin
    string path, line, cmd, arg;
    int fd, a, b, c, d, e, f, lineno, ways_needed;

    if (!$value$plusargs("trace=%s", path)) $fatal(1, "FAIL no +trace=FILE");
    fd = $fopen(path, "r");
    if (fd == 0) $fatal(1, "FAIL cannot open %s", path);

    for (int k = 0; k < 4; k++) version[k] = 0;
    hold[0] = 0;
    hold[1] = 0;
    repeat (8) @(posedge clk_mem);
    rst_mem = 0;
    repeat (4) @(posedge clk_warp);
    rst_warp = 0;
    warp_clocks(10);

    lineno = 0;
    while ($fgets(line, fd)) begin
      lineno++;
      if (line.len() > 0 && line[line.len() - 1] == "\n") line = line.substr(0, line.len() - 2);
      if (line.len() == 0 || line[0] == "#") continue;
      cmd = "";
      void'($sscanf(line, "%s", cmd));
      case (cmd)
        "param": begin
          if ($sscanf(line, "param %s %d", arg, a) != 2 || arg != "WAYS") $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          ways_needed = a;
          if (ways_needed != WAYS) $fatal(1, "FAIL %s needs WAYS %0d, built with %0d", path, a, WAYS);
        end
        "publish": begin
          void'($sscanf(line, "publish %d", a));
          version[a]++;
        end
        "latch": begin
          void'($sscanf(line, "latch %d", a));
          latch(a);
        end
        "frag": begin
          if ($sscanf(line, "frag %d %d %d", a, b, c) != 3) $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          offer(2'(1 << a), b, c);
        end
        "frags": begin
          if ($sscanf(line, "frags %d %d %d %d %d %d", a, b, c, d, e, f) != 6)
            $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          for (int k = 0; k < f; k++) offer(2'(1 << a), b + k * d, c + k * e);
        end
        "both": begin
          if ($sscanf(line, "both %d %d", a, b) != 2) $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          offer(2'b11, a, b);
        end
        "wait": begin
          void'($sscanf(line, "wait %d", a));
          warp_clocks(a);
        end
        "drain": drain();
        "port": begin
          if ($sscanf(line, "port %d %s", a, arg) != 2) $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          hold[a] = arg == "hold";
        end
        "ready": begin
          void'($sscanf(line, "ready %d %d", a, b));
          @(negedge clk_warp);
          win_ready[a] = 1'(b);
        end
        "reset": begin
          if ($sscanf(line, "reset %s %d", arg, a) != 2) $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          if (arg == "warp") begin
            @(negedge clk_warp);
            rst_warp = 1;
            frag_valid = '0;
            expect_q[0].delete();
            expect_q[1].delete();
            repeat (a) @(negedge clk_warp);
            rst_warp = 0;
          end else begin
            @(negedge clk_mem);
            rst_mem = 1;
            for (int k = 0; k < 2; k++)
              foreach (expect_q[k][n]) expect_q[k][n].may_mask = 1;
            repeat (a) @(negedge clk_mem);
            rst_mem = 0;
          end
          warp_clocks(10);
        end
        "flip": begin
          if ($sscanf(line, "flip data %d %d %d", a, b, c) != 3) $fatal(1, "FAIL %s:%0d: %s", path, lineno, line);
          begin
            int i, j, key;
            i = b / 4;
            j = (c + i % 4) / 4;
            key = cur_buffer * 65536 + i * 256 + j;
            if (!last_slot.exists(key)) $fatal(1, "FAIL %s:%0d: tile (%0d, %0d) never requested", path, lineno, i, j);
            @(negedge clk_warp);
            flip_bank = (c % 4) * 4 + b % 4;
            flip_addr = last_slot[key];
            flip_eye  = a;
            @(negedge clk_warp);
          end
        end
        "expect_masked": begin
          void'($sscanf(line, "expect_masked %d %d", a, b));
          if (expect_q[a].size() < b) $fatal(1, "FAIL %s:%0d: only %0d fragments queued", path, lineno, expect_q[a].size());
          for (int k = 0; k < b; k++) expect_q[a][k].must_mask = 1;
        end
        default: $fatal(1, "FAIL %s:%0d: unknown command %s", path, lineno, cmd);
      endcase
    end
    drain();
    warp_clocks(20);
    if (errors != 0) $fatal(1, "FAIL %s: %0d errors", path, errors);
    $display("PASS %s: %0d windows checked, %0d masked, %0d misses, %0d parity errors", path, checked,
             masked_out, misses_seen, parity_count);
    $finish;
  end

  always @(posedge clk_warp) if (parity_error) parity_count++;

  always @(posedge clk_warp)
    if (!rst_warp && mismatch_warp) $fatal(1, "FAIL TMR mismatch in clk_warp without an injected upset");

endmodule
