// Smoke run of the tile caches: both eyes, three layers, band conflicts, warm-up, stalls and a parity upset.
`timescale 1ns/1ps
module tb_cache_smoke;
  import hmd_warp_pkg::SIDE_W;

  // CLOCKS
  logic clk_warp = 0, clk_mem = 0, rst_warp = 1, rst_mem = 1;
  always #5.555 clk_warp = !clk_warp;
  always #4.166 clk_mem = !clk_mem;

  // DEVICE
  logic [9:0]               active_lines = 10'd768;
  logic [2:0]               sweep_start = '0, sweep_busy;
  logic [2:0][1:0]          frame_buffer = '0;
  logic [1:0]               frag_valid = '0, frag_ready, frag_warm = '0;
  logic [1:0][2:0][11:0]    frag_win_x, frag_win_y;
  logic [1:0][2:0]          frag_win_en;
  logic [1:0][SIDE_W-1:0]   frag_side;
  logic [1:0]               win_valid, win_ready;
  logic [1:0][15:0][15:0]   win_scene;
  logic [1:0][15:0][7:0]    win_sensor;
  logic [1:0][15:0][3:0]    win_symbol;
  logic [1:0][2:0]          win_masked;
  logic [1:0][SIDE_W-1:0]   win_side;
  logic [1:0][2:0]          miss_valid, miss_ready, fill_valid, fill_last;
  logic [1:0][2:0][1:0]     miss_buffer, miss_epoch, fill_epoch;
  logic [1:0][2:0][7:0]     miss_i, miss_j;
  logic [1:0][2:0][10:0]    miss_slot, fill_slot;
  logic [1:0][2:0][2:0]     fill_word;
  logic [1:0][2:0][31:0]    fill_data;
  logic parity_error, queue_released, ecc_corrected, ecc_uncorrectable, tmr_mismatch_warp, tmr_mismatch_mem;

  hmd_tile_cache dut (.*);

  // SOURCE CONTENTS
  function automatic int texel_w(input int l);
    return l == 0 ? 16 : l == 1 ? 8 : 4;
  endfunction

  function automatic int texel(input int l, input int buffer, input int x, input int y);
    int v;
    v = (x * 7 + y * 131 + buffer * 977 + l * 31) ^ (x >> 3) ^ (y << 5);
    return v & ((1 << texel_w(l)) - 1);
  endfunction

  // One tile as eight fill words (doc/formats.rst, Layers and texels).
  function automatic logic [7:0][31:0] tile_words(input int l, input int buffer, input int i, input int j);
    logic [7:0][31:0] words;
    int w, h, o, n, x, y, tw, v;
    w  = l == 0 ? 4 : 8;
    h  = l == 2 ? 8 : 4;
    tw = texel_w(l);
    o  = (i % 4) * h / 4;
    words = '0;
    for (int r = 0; r < h; r++)
      for (int c = 0; c < w; c++) begin
        n = r * w + c;
        x = i * w + c;
        y = j * h - o + r;
        v = (x >= 0 && x < 1024 && y >= 0 && y < 768) ? texel(l, buffer, x, y) : 0;
        words[n * tw / 32] = words[n * tw / 32] | (32'(v) << ((n * tw) % 32));
      end
    return words;
  endfunction

  // SDRAM STAND-IN
  // Each part takes one request of any layer at a time and returns its eight words after a delay.
  int fills = 0;
  for (genvar p = 0; p < 2; p++) begin : g_part
    int busy_layer = -1;
    int wait_count;
    int word_index;
    logic [7:0][31:0] words;
    logic [10:0] slot;
    logic [1:0] epoch;
    int rr = 0;
    logic hold = 0;

    always_comb begin
      miss_ready[p] = '0;
      if (busy_layer < 0 && !hold && !rst_mem)
        for (int k = 0; k < 3; k++)
          if (miss_valid[p][(rr + k) % 3] && miss_ready[p] == '0) miss_ready[p][(rr + k) % 3] = 1'b1;
    end

    always_ff @(posedge clk_mem) begin
      fill_valid[p] <= '0;
      fill_last[p]  <= '0;
      if (busy_layer < 0) begin
        for (int k = 0; k < 3; k++)
          if (miss_valid[p][k] && miss_ready[p][k]) begin
            busy_layer <= k;
            wait_count <= 10 + ($urandom % 12);
            word_index <= 0;
            words      <= tile_words(k, miss_buffer[p][k], miss_i[p][k], miss_j[p][k]);
            slot       <= miss_slot[p][k];
            epoch      <= miss_epoch[p][k];
            rr         <= (k + 1) % 3;
            assert ((miss_i[p][k] + (miss_i[p][k] >> 2) + miss_j[p][k]) % 2 == p)
              else $fatal(1, "request on the wrong part");
          end
      end else if (wait_count > 0) begin
        wait_count <= wait_count - 1;
      end else begin
        fill_valid[p][busy_layer] <= 1'b1;
        fill_word[p][busy_layer]  <= 3'(word_index);
        fill_data[p][busy_layer]  <= words[word_index];
        fill_slot[p][busy_layer]  <= slot;
        fill_epoch[p][busy_layer] <= epoch;
        fill_last[p][busy_layer]  <= word_index == 7;
        word_index <= word_index + 1;
        if (word_index == 7) begin
          busy_layer <= -1;
          fills <= fills + 1;
        end
      end
      if (rst_mem) busy_layer <= -1;
    end
  end

  // FRAGMENTS
  typedef struct {
    int x[3];
    int y[3];
    bit en[3];
    int id;
  } frag_t;

  frag_t expected [2][$];
  int    buffer_now = 0;
  int    checked = 0, errors = 0, masked_seen = 0;
  bit    allow_masked = 0;
  int    sent [2] = '{0, 0};

  // Inputs change only at the falling edge, and frag_ready is judged there, so the testbench and
  // the cache agree on the edge that takes a fragment. A fragment offered with frag_ready low
  // waits; the offer ends with idle() before any pause.
  task automatic send(input int e, input frag_t f, input bit warm);
    @(negedge clk_warp);
    frag_valid[e] <= 1'b1;
    frag_warm[e]  <= warm;
    for (int l = 0; l < 3; l++) begin
      frag_win_x[e][l]  <= 12'(f.x[l]);
      frag_win_y[e][l]  <= 12'(f.y[l]);
      frag_win_en[e][l] <= f.en[l];
    end
    frag_side[e] <= SIDE_W'(f.id);
    while (!frag_ready[e]) @(negedge clk_warp);
    @(posedge clk_warp);
    if (!warm) expected[e].push_back(f);
  endtask

  task automatic idle(input int e);
    @(negedge clk_warp);
    frag_valid[e] <= 1'b0;
    frag_warm[e]  <= 1'b0;
  endtask

  // A row of fragments along a slowly drifting source row, eye 1 eight rows lower.
  task automatic run_row(input int e, input int row, input int count, input bit warm);
    frag_t f;
    for (int q = 0; q < count; q++) begin
      for (int l = 0; l < 3; l++) begin
        f.x[l]  = -3 + q * 2 + l + ($urandom % 2);
        f.y[l]  = row + e * 8 + q / 40 + l * 2 - 2 + ($urandom % 2);
        f.en[l] = ($urandom % 16) != 0;
      end
      f.id = warm ? 0 : sent[e] + 1;
      if (!warm) sent[e]++;
      send(e, f, warm);
      if ($urandom % 8 == 0) begin
        idle(e);
        repeat ($urandom % 3) @(posedge clk_warp);
      end
    end
    idle(e);
  endtask

  // CHECK
  int stall_percent = 20;
  for (genvar e = 0; e < 2; e++) begin : g_check
    always_ff @(posedge clk_warp) win_ready[e] <= ($urandom % 100) >= stall_percent;

    always @(posedge clk_warp)
      if (win_valid[e] && win_ready[e]) begin
        frag_t f;
        if (expected[e].size() == 0) begin
          $display("FAIL eye %0d: window without a fragment (id %0d, masked %b, t %0t)", e, win_side[e][15:0], win_masked[e], $time);
          errors++;
        end else begin
          f = expected[e].pop_front();
          if (int'(win_side[e][15:0]) != (f.id & 16'hffff)) begin
            $display("FAIL eye %0d: fragment %0d left in place of %0d", e, win_side[e][15:0], f.id);
            errors++;
          end
          if (win_masked[e] != '0 && !allow_masked) begin
            $display("FAIL eye %0d: fragment %0d masked", e, f.id);
            errors++;
          end
          if (win_masked[e] != '0) masked_seen++;
          else for (int l = 0; l < 3; l++)
            for (int n = 0; n < 16; n++) begin
              int x, y, want, got;
              x = f.x[l] + (((n % 4) - f.x[l]) & 3);
              y = f.y[l] + (((n / 4) - f.y[l]) & 3);
              want = (f.en[l] && x >= 0 && x < 1024 && y >= 0 && y < int'(active_lines))
                     ? texel(l, buffer_now, x, y) : 0;
              got = l == 0 ? int'(win_scene[e][n]) : l == 1 ? int'(win_sensor[e][n]) : int'(win_symbol[e][n]);
              if (got != want) begin
                if (errors < 20)
                  $display("FAIL eye %0d fragment %0d layer %0d bank %0d (%0d, %0d): %0h, expected %0h",
                           e, f.id, l, n, x, y, got, want);
                errors++;
              end
            end
          checked++;
        end
      end
  end

  // SEQUENCE
  task automatic latch(input int b);
    buffer_now = b;
    frame_buffer <= {3{2'(b)}};
    sweep_start  <= 3'b111;
    @(posedge clk_warp);
    sweep_start <= '0;
    @(posedge clk_warp);
    while (|sweep_busy) @(posedge clk_warp);
  endtask

  task automatic drain();
    int guard;
    guard = 0;
    while ((expected[0].size() != 0 || expected[1].size() != 0) && guard < 200000) begin
      @(posedge clk_warp);
      guard++;
    end
    if (guard >= 200000) begin
      $display("FAIL: queues did not drain (%0d, %0d left)", expected[0].size(), expected[1].size());
      errors++;
    end
  endtask

  int parity_seen = 0;
  always @(posedge clk_warp) if (parity_error) parity_seen++;

  initial begin
    frag_win_x = '0;
    frag_win_y = '0;
    frag_win_en = '0;
    frag_side = '0;
    repeat (20) @(posedge clk_mem);
    rst_mem = 0;
    repeat (10) @(posedge clk_warp);
    rst_warp = 0;
    repeat (40) @(posedge clk_warp);
    latch(0);

    // Warm-up rows, then rows moving down through more than R tile rows of every column.
    fork
      run_row(0, 0, 40, 1'b1);
      run_row(1, 0, 40, 1'b1);
    join
    for (int row = 0; row < 120; row += 6)
      fork
        run_row(0, row, 120, 1'b0);
        run_row(1, row, 120, 1'b0);
      join
    drain();
    $display("first frame: %0d windows checked, %0d fills", checked, fills);

    // A new buffer, its sweep, and one texel upset in the scene store.
    latch(1);
    fork
      run_row(0, 40, 200, 1'b0);
      run_row(1, 40, 200, 1'b0);
    join
    drain();
    // Flip one stored bit in a stretch of scene slots that the next rows read.
    for (int i = 10; i < 20; i++)
      for (int jm = 0; jm < 8; jm++)
        dut.g_layer[0].u_layer.g_bank[5].u_bank.mem[11'(i * 8 + jm)] ^= 17'h1;
    fork
      run_row(0, 44, 200, 1'b0);
      run_row(1, 44, 200, 1'b0);
    join
    drain();

    // A clk_mem reset alone in mid-traffic: the fragments in flight leave masked, then the layers
    // are swept and the next rows read correct texels again.
    allow_masked = 1;
    fork
      run_row(0, 60, 200, 1'b0);
      run_row(1, 60, 200, 1'b0);
      begin
        repeat (150) @(posedge clk_warp);
        rst_mem = 1;
        repeat (12) @(posedge clk_mem);
        rst_mem = 0;
      end
    join
    drain();
    allow_masked = 0;
    repeat (20) @(posedge clk_warp);
    while (|sweep_busy) @(posedge clk_warp);
    latch(1);
    fork
      run_row(0, 64, 200, 1'b0);
      run_row(1, 64, 200, 1'b0);
    join
    drain();
    if (masked_seen == 0) begin
      $display("FAIL: no fragment left masked after the clk_mem reset");
      errors++;
    end

    $display("%0d windows checked, %0d masked, %0d fills, %0d parity errors reported, tmr %0b/%0b",
             checked, masked_seen, fills, parity_seen, tmr_mismatch_warp, tmr_mismatch_mem);
    if (errors == 0 && checked > 1000) $display("PASS cache smoke: %0d windows", checked);
    else $display("FAIL cache smoke: %0d errors", errors);
    $finish;
  end

  initial begin
    #20ms;
    $display("FAIL: time-out");
    $finish;
  end

endmodule
