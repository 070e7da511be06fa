// Constants shared by every unit of the display processor.
package hmd_pkg;

  // VIDEO TIMING
  localparam int H_ACTIVE = 1024;
  localparam int H_FRONT  = 24;
  localparam int H_SYNC   = 136;
  localparam int H_BACK   = 160;
  localparam int H_TOTAL  = 1344;
  localparam int V_ACTIVE = 768;
  localparam int V_FRONT  = 3;
  localparam int V_SYNC   = 6;
  localparam int V_BACK   = 29;
  localparam int V_TOTAL  = 806;
  localparam int V_BLANK  = V_TOTAL - V_ACTIVE;

  // LAYERS AND COLORS
  localparam int LAYER_SCENE  = 0;
  localparam int LAYER_SENSOR = 1;
  localparam int LAYER_SYMBOL = 2;
  localparam int LAYER_ALERT  = 3;
  localparam int N_STORED     = 3;

  localparam int COLOR_RED   = 0;
  localparam int COLOR_GREEN = 1;
  localparam int COLOR_BLUE  = 2;

  // MESH
  localparam int MESH_COLS  = 33;
  localparam int MESH_ROWS  = 25;
  localparam int MESH_NODES = MESH_COLS * MESH_ROWS;
  localparam int MESH_STEP_LOG2 = 5;

  // SECDED
  function automatic int secded_checks(input int k);
    int r = 1;
    while ((1 << r) < k + r + 1) r++;
    return r;
  endfunction

  function automatic int secded_width(input int k);
    return k + secded_checks(k) + 1;
  endfunction

  // Data bits covered by check bit c: those whose Hamming position (from 3 upward, powers of two
  // skipped) has bit c set.
  function automatic logic [127:0] secded_mask(input int k, input int c);
    logic [127:0] mask = '0;
    int pos = 2;
    for (int d = 0; d < k; d++) begin
      pos++;
      if ((pos & (pos - 1)) == 0) pos++;
      mask[d] = ((pos >> c) & 1) != 0;
    end
    return mask;
  endfunction

  // Check bits of one part of a word of k data bits, the part starting at data bit offset. The
  // sum of the parts' check bits is the word's.
  function automatic logic [7:0] secded_part_checks(input logic [127:0] value, input int k,
                                                    input int offset);
    logic [7:0] checks = '0;
    for (int c = 0; c < secded_checks(k); c++) checks[c] = ^(value & (secded_mask(k, c) >> offset));
    return checks;
  endfunction

  // Hamming position of data bit d.
  function automatic int secded_position(input int d);
    int pos = 2;
    for (int i = 0; i <= d; i++) begin
      pos++;
      if ((pos & (pos - 1)) == 0) pos++;
    end
    return pos;
  endfunction

endpackage
