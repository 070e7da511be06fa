// Alert sampling of one eye: a window of alert words per color, refilled through the shared read port.
module hmd_warp_alert
  import hmd_warp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  // fragments from the generator
  input  logic                   in_valid,
  output logic                   in_ready,
  input  logic [2:0][11:0]       in_win_x,
  input  logic [2:0][11:0]       in_win_y,
  input  logic [2:0]             in_win_en,
  input  logic [SIDE_W-1:0]      in_side,
  input  alert_pos_t [1:0]       in_alert,
  input  logic                   in_warm,

  // fragments to the cache, with the alert quads in the payload
  output logic                   frag_valid,
  input  logic                   frag_ready,
  output logic                   frag_warm,
  output logic [2:0][11:0]       frag_win_x,
  output logic [2:0][11:0]       frag_win_y,
  output logic [2:0]             frag_win_en,
  output logic [SIDE_W-1:0]      frag_side,

  // alert store read port
  output logic                   rd_req,
  output logic [10:0]            rd_addr,
  input  logic                   rd_grant,
  input  logic                   rd_valid,
  input  logic [63:0]            rd_data,

  output logic                   waiting,    // the head fragment waited for alert words a clock before
  output logic                   mismatch
);

  localparam int FLIGHT = 8;     // requests granted and not yet answered, a power of 2
  localparam int PATIENCE = 255; // waiting clocks after which the head's reads are issued again

  // Where the window of a fragment's color goes, worked out as the fragment enters. Variant a
  // serves both pixels, or pixel 0 alone when the pair does not fit one window; variant b
  // serves pixel 1 alone.
  typedef struct packed {
    logic signed [10:0] row;     // top row of the window
    logic signed [6:0]  half;    // first half word of the window
    logic [4:0]         left;    // leftmost texel column of the pixels served, mod 32
  } place_t;

  // ENTRY STAGE
  // An entering fragment is registered with the order, distance and rows above of its two
  // pixels, each a single sum of the inputs, and its placement is worked out from them in the
  // next clock, so no clock passes more than one carry chain between the generator and the
  // queue. The stage counts with the queue for the generator's ready.
  typedef struct packed {
    alert_pos_t [1:0]   alert;
    logic [1:0]         color;
    logic               first_of_line;
    logic signed [11:0] dy, dx;
    logic signed [10:0] above_0, above_1;
  } enter_t;

  enter_t enter;
  logic   enter_valid, take;
  side_t  in_side_t;
  logic [1:0] in_count;
  logic       push;

  assign in_side_t = side_t'(in_side);
  assign in_ready  = 32'(in_count) + 32'(enter_valid) < 3;
  assign take      = in_valid && in_ready;
  assign push      = enter_valid && in_count != 2'd2;

  always_ff @(posedge clk) begin
    if (take) begin
      enter.alert         <= in_alert;
      enter.color         <= in_side_t.color;
      enter.first_of_line <= in_side_t.pair_index == '0 && in_side_t.color == 2'd0
                             && in_side_t.present[0] && !in_warm;
      enter.dy            <= 12'(in_alert[0].y0) - 12'(in_alert[1].y0);
      enter.dx            <= 12'(in_alert[0].x0) - 12'(in_alert[1].x0);
      enter.above_0       <= in_alert[0].y0 - 11'sd1;
      enter.above_1       <= in_alert[1].y0 - 11'sd1;
    end
    enter_valid <= take || enter_valid && !push;
    if (rst) enter_valid <= 1'b0;
  end

  // PLACEMENT
  // Rows start one above the upper quad row, so that a row change in either direction finds
  // the next row loaded, and half words start at the one holding the leftmost texel. Pixels
  // served together lie within two rows and two columns, so their quads fit one 4 x 4 block.
  logic   fits;
  place_t place_a, place_b;

  always_comb begin
    alert_pos_t         a0, a1;
    logic signed [10:0] y_min, x_min, above_min;
    place_t             pair;
    a0        = enter.alert[0];
    a1        = enter.alert[1];
    y_min     = enter.dy < 0 ? a0.y0 : a1.y0;
    x_min     = enter.dx < 0 ? a0.x0 : a1.x0;
    above_min = enter.dy < 0 ? enter.above_0 : enter.above_1;
    fits      = a0.ok && a1.ok && enter.dy >= -12'sd2 && enter.dy <= 12'sd2
                && enter.dx >= -12'sd2 && enter.dx <= 12'sd2;
    pair      = '{row: enter.dy >= -12'sd1 && enter.dy <= 12'sd1 ? above_min : y_min,
                  half: 7'(x_min >>> 4), left: x_min[4:0]};
    place_a   = fits ? pair : '{row: enter.above_0, half: 7'(a0.x0 >>> 4), left: a0.x0[4:0]};
    place_b   = '{row: enter.above_1, half: 7'(a1.x0 >>> 4), left: a1.x0[4:0]};
  end

  // INPUT QUEUE
  // Two entries, so the generator's ready comes from a count register alone. Entries stay in
  // place and a read pointer picks the head, so the head's decision reaches only the pointers.
  // Only the fields that the head lookup compares are queued here, in flip-flops, so both
  // entries are looked up at once and the read pointer picks one result at the end. The rest
  // of the fragment waits in the payload ring (OUTPUT QUEUE below).
  typedef struct packed {
    alert_pos_t [1:0] alert;
    logic [1:0]       color;
    logic             first_of_line;
    logic             fits;
    place_t           place_a;
    place_t           place_b;
    logic signed [1:0][11:0] y1;      // y0 + 1 of each pixel, without a wrap
    logic signed [1:0][10:0] x1;      // x0 + 1 of each pixel, wrapped like the quad's column
    logic [1:0][7:0]         wanted;  // slots under each pixel's quad
    logic signed [1:0][9:0]  y0_below, y1_below;   // (y >>> 2) - 1
    logic signed [1:0][6:0]  x0_below, x1_below;   // (x >>> 5) - 1
    logic [5:0]              outside_a, outside_b; // window slots outside the layer, per variant
  } key_t;

  key_t       in_key_entry;
  key_t [1:0] in_key;
  logic       in_write, in_read;
  logic       advance;

  always_comb begin
    in_key_entry.alert         = enter.alert;
    in_key_entry.color         = enter.color;
    in_key_entry.first_of_line = enter.first_of_line;
    in_key_entry.fits          = fits;
    in_key_entry.place_a       = place_a;
    in_key_entry.place_b       = place_b;
    in_key_entry.outside_a     = outside_of(place_a);
    in_key_entry.outside_b     = outside_of(place_b);
    in_key_entry.wanted        = '0;
    for (int p = 0; p < 2; p++) begin
      alert_pos_t      pos;
      logic [3:0][2:0] slots;
      pos = enter.alert[p];
      in_key_entry.y1[p] = 12'(pos.y0) + 12'sd1;
      in_key_entry.x1[p] = pos.x0 + 11'sd1;
      in_key_entry.y0_below[p] = 10'(pos.y0 >>> 2) - 10'sd1;
      in_key_entry.y1_below[p] = 10'(in_key_entry.y1[p] >>> 2) - 10'sd1;
      in_key_entry.x0_below[p] = 7'(pos.x0 >>> 5) - 7'sd1;
      in_key_entry.x1_below[p] = 7'(in_key_entry.x1[p] >>> 5) - 7'sd1;
      slots = {{in_key_entry.y1[p][1:0], in_key_entry.x1[p][4]},
               {in_key_entry.y1[p][1:0], pos.x0[4]},
               {pos.y0[1:0], in_key_entry.x1[p][4]},
               {pos.y0[1:0], pos.x0[4]}};
      for (int i = 0; i < 4; i++) in_key_entry.wanted[p][slots[i]] = 1'b1;
    end
  end

  // The read pointer is set again every clock from the write pointer and the count, so an
  // upset of either pointer cannot leave them out of step.
  logic       in_write_next;
  logic [1:0] in_count_next;

  assign in_write_next = in_write ^ push;
  assign in_count_next = in_count + 2'(push) - 2'(advance);

  always_ff @(posedge clk) begin
    if (push) in_key[in_write] <= in_key_entry;
    in_write <= in_write_next;
    in_read  <= in_write_next ^ (in_count_next == 2'd1);
    in_count <= in_count_next;
    if (rst) begin
      in_count <= '0;
      in_write <= 1'b0;
      in_read  <= 1'b0;
    end
  end

  // WINDOWS
  // Each color keeps four alert rows from win_row (slot r mod 4) of two half words from
  // win_half (slot h mod 2).
  logic signed [10:0] win_row [3];
  logic signed [6:0]  win_half [3];
  logic [2:0][7:0]    slot_valid, slot_pending, slot_zero;
  logic [7:0][31:0]   color_data;      // the head color's slots
  logic [2:0]         placed_color;    // the window has been placed in this line
  logic               epoch;

  // HEAD LOOKUP
  // Where the window of the entry's color goes (variant b once pixel 0 of a wide pair has been
  // served), whether its pixels are in the window and loaded, and which slots the move keeps.
  typedef struct packed {
    logic [3:0] row_outside, row_kept;
    logic [1:0] half_outside, half_kept;
  } move_t;

  typedef struct packed {
    logic [1:0]      color;
    logic            first_of_line;
    logic [1:0]      serve;
    logic            ready;          // every pixel served is in a loaded window
    logic            placing;        // the head's window is placed
    logic [2:0]      moves;          // windows placed, per color
    logic            final_go;
    logic [1:0][7:0] wanted;         // slots under each pixel's quad
    place_t          place;
    move_t           move;
  } look_t;

  // WINDOW PLACEMENT
  // A slot whose row or half word changes is dropped, and a slot outside the layer is marked
  // zero and needs no read. Slot r holds the row of residue r in the window, whose upper bits
  // (row >>> 2) are those of the first row, plus one when r lies below the first row's residue.
  // The slot is kept when the new and the old upper bits agree, which is an equality with the
  // window's upper bits, one more or one less (held beside the window), rather than a sum.
  typedef struct packed {
    logic signed [10:0] row;
    logic signed [9:0]  row_next;    // (row >>> 2) + 1
    logic signed [9:0]  row_prev;    // (row >>> 2) - 1
    logic signed [6:0]  half;
    logic signed [6:0]  half_next;   // (half >>> 1) + 1
    logic signed [6:0]  half_prev;   // (half >>> 1) - 1
  } window_t;

  function automatic window_t window_at(input place_t at);
    window_t w;
    w.row       = at.row;
    w.row_next  = 10'(at.row >>> 2) + 10'sd1;
    w.row_prev  = 10'(at.row >>> 2) - 10'sd1;
    w.half      = at.half;
    w.half_next = 7'(at.half >>> 1) + 7'sd1;
    w.half_prev = 7'(at.half >>> 1) - 7'sd1;
    return w;
  endfunction

  // Row k of a window from row lies outside the layer (row < -k or row >= 192 - k), and half
  // word k likewise (half < -k or half >= 16 - k). Both are bit tests on the few values near
  // each bound instead of carry chains.
  function automatic logic row_outside_at(input logic signed [10:0] row, input int k);
    logic low, high;
    low  = row[10] && !(k != 0 && &row[10:2] && row[1:0] >= 2'(4 - k));
    high = !row[10] && (row[9:8] != '0 || &row[7:6]
                        || k != 0 && row[9:2] == 8'h2f && row[1:0] >= 2'(4 - k));
    return low || high;
  endfunction

  function automatic logic half_outside_at(input logic signed [6:0] half, input int k);
    logic low, high;
    low  = half[6] && !(k != 0 && &half);
    high = !half[6] && (half[5:4] != '0 || k != 0 && &half[3:0]);
    return low || high;
  endfunction

  // The slots of a window at a place that lie outside the layer follow from the place alone,
  // so they are worked out as the fragment enters and kept with it.
  function automatic logic [5:0] outside_of(input place_t at);   // {row slots, half slots}
    logic [3:0] row_k_out, row_out;
    logic [1:0] half_k_out, half_out;
    for (int k = 0; k < 4; k++) row_k_out[k] = row_outside_at(at.row, k);
    for (int k = 0; k < 2; k++) half_k_out[k] = half_outside_at(at.half, k);
    for (int r = 0; r < 4; r++) row_out[r] = row_k_out[2'(2'(r) - at.row[1:0])];
    for (int h = 0; h < 2; h++) half_out[h] = half_k_out[1'(h) ^ at.half[0]];
    return {row_out, half_out};
  endfunction

  function automatic move_t move_of(input place_t at, input logic [5:0] outside, input window_t old);
    move_t             move;
    logic signed [9:0] row_upper;
    logic signed [6:0] half_upper;
    logic              row_same, row_next, row_prev, half_same, half_next, half_prev;
    {move.row_outside, move.half_outside} = outside;
    row_upper  = 10'(at.row >>> 2);
    half_upper = 7'(at.half >>> 1);
    row_same   = row_upper == 10'(old.row >>> 2);
    row_next   = row_upper == old.row_next;
    row_prev   = row_upper == old.row_prev;
    half_same  = half_upper == 7'(old.half >>> 1);
    half_next  = half_upper == old.half_next;
    half_prev  = half_upper == old.half_prev;
    for (int r = 0; r < 4; r++) begin
      logic new_up, old_up;
      new_up = 2'(r) < at.row[1:0];
      old_up = 2'(r) < old.row[1:0];
      move.row_kept[r] = new_up == old_up ? row_same : old_up ? row_next : row_prev;
    end
    for (int h = 0; h < 2; h++) begin
      logic new_up, old_up;
      new_up = 1'(h) < at.half[0];
      old_up = 1'(h) < old.half[0];
      move.half_kept[h] = new_up == old_up ? half_same : old_up ? half_next : half_prev;
    end
    return move;
  endfunction

  // A row lies in the window when its upper bits are the window's, plus one below the first
  // row's residue, and likewise a half word.
  function automatic logic row_in(input logic signed [11:0] row, input window_t w);
    return row[1:0] < w.row[1:0] ? 10'(row >>> 2) == w.row_next : 10'(row >>> 2) == 10'(w.row >>> 2);
  endfunction

  function automatic logic half_in(input logic signed [6:0] half, input window_t w);
    return half[0] < w.half[0] ? 7'(half >>> 1) == w.half_next : 7'(half >>> 1) == 7'(w.half >>> 1);
  endfunction

  // Against a window about to be placed at a, the window's upper bits plus one are matched as
  // the row's upper bits less one, taken as the fragment enters.
  function automatic logic row_at(input logic signed [11:0] row, input logic signed [9:0] below,
                                  input place_t a);
    return row[1:0] < a.row[1:0] ? below == 10'(a.row >>> 2) : 10'(row >>> 2) == 10'(a.row >>> 2);
  endfunction

  function automatic logic half_at(input logic signed [6:0] half, input logic signed [6:0] below,
                                   input place_t a);
    return half[0] < a.half[0] ? below == 7'(a.half >>> 1) : 7'(half >>> 1) == 7'(a.half >>> 1);
  endfunction

  // The quad's two rows and the half words of its two columns lie in the window.
  function automatic logic [1:0] placed_in(input key_t k, input window_t w);
    logic [1:0] placed;
    for (int p = 0; p < 2; p++)
      placed[p] = row_in(12'(k.alert[p].y0), w) && row_in(k.y1[p], w)
                  && half_in(7'(k.alert[p].x0 >>> 4), w) && half_in(7'(k.x1[p] >>> 4), w);
    return placed;
  endfunction

  function automatic logic [1:0] placed_at(input key_t k, input place_t a);
    logic [1:0] placed;
    for (int p = 0; p < 2; p++)
      placed[p] = row_at(12'(k.alert[p].y0), k.y0_below[p], a) && row_at(k.y1[p], k.y1_below[p], a)
                  && half_at(7'(k.alert[p].x0 >>> 4), k.x0_below[p], a)
                  && half_at(7'(k.x1[p] >>> 4), k.x1_below[p], a);
    return placed;
  endfunction

  window_t         win [3];
  window_t         entry_win [2];
  logic [1:0][1:0] entry_placed;       // [entry][pixel] in the window of the entry's color

  for (genvar c = 0; c < 3; c++) begin : g_window
    assign win_row[c]  = win[c].row;
    assign win_half[c] = win[c].half;
  end

  logic        head_valid, first_of_line, line_open, fresh;
  logic [1:0]  color;
  logic        first_done;             // pixel 0 of a wide pair has been served
  logic [1:0]  serve;
  logic [1:0][7:0] wanted;
  place_t      place;
  logic        go, final_go;
  look_t [1:0] entry_look;
  look_t       look;

  assign head_valid = in_count != 2'd0;

  for (genvar e = 0; e < 2; e++) begin : g_entry
    key_t  key;
    look_t result;

    assign key = in_key[e];

    // Both variants are worked out, and the one that serves is picked after the compares.
    move_t move_a, move_b;
    logic  second;                     // variant b serves the head

    assign move_a = move_of(key.place_a, key.outside_a, entry_win[e]);
    assign move_b = move_of(key.place_b, key.outside_b, entry_win[e]);
    assign second = first_done || !key.alert[0].ok;

    always_comb begin
      logic [1:0] hit;
      result = '0;
      result.color         = key.color;
      result.first_of_line = key.first_of_line;
      result.place         = second ? key.place_b : key.place_a;
      result.move          = move_a & {$bits(move_t){!second}} | move_b & {$bits(move_t){second}};
      result.serve[0]      = head_valid && key.alert[0].ok && !first_done;
      result.serve[1]      = head_valid && key.alert[1].ok && (second || key.fits);
      result.final_go      = !(key.alert[1].ok && !result.serve[1]);

      for (int p = 0; p < 2; p++) begin
        logic loaded;
        loaded = &(slot_valid[key.color] | ~key.wanted[p]);
        hit[p] = entry_placed[e][p] && loaded;
      end
      result.wanted = key.wanted;
      result.ready  = (!result.serve[0] || hit[0]) && (!result.serve[1] || hit[1]);
      result.placing = (result.serve[0] || result.serve[1])
                       && !(head_valid && key.first_of_line && !line_open);
      for (int c = 0; c < 3; c++)
        result.moves[c] = result.placing && (2'(c) == key.color || key.first_of_line && !placed_color[c]);
    end

    assign entry_look[e] = result;
  end

  // The results are picked with an and-or, so synthesis cannot share one set of compares between
  // the entries behind a multiplexer of their operands, which would put the pointer back in front.
  assign look          = entry_look[0] & {$bits(look_t){!in_read}}
                         | entry_look[1] & {$bits(look_t){in_read}};
  assign color         = look.color;
  assign first_of_line = look.first_of_line;
  assign fresh         = head_valid && first_of_line && !line_open;
  assign place         = look.place;
  assign serve         = look.serve;
  assign final_go      = look.final_go;
  assign wanted        = look.wanted;

  logic       sel_valid, sel_final, sel_load;
  logic [1:0] out_count;
  logic       ready_all;

  // The selection stage takes the head in every clock in which it is free, whether or not the
  // head goes, so only its valid bit waits on the decision.
  assign sel_load  = !sel_valid || !sel_final || out_count != 2'd2;
  assign ready_all = look.ready;
  assign go        = head_valid && !fresh && ready_all && sel_load;
  assign advance   = go && final_go;
  logic  head_waits;
  assign head_waits = head_valid && !fresh && !ready_all;

  always_ff @(posedge clk) begin
    if (go) first_done <= !final_go;
    if (fresh) line_open <= 1'b1;
    if (advance && first_of_line) line_open <= 1'b0;
    if (rst) begin
      first_done <= 1'b0;
      line_open  <= 1'b0;
    end
  end

  // BLOCK
  // A window row in slot order holds texel x at position x mod 32. Column j of the block holds
  // the texel of the four columns from the leftmost one whose x mod 4 is j, so the block is in
  // bank order like a cache window and each quad is taken from it as from one.
  logic [3:0][3:0][1:0] block;   // [y mod 4][x mod 4]

  always_comb
    for (int r = 0; r < 4; r++) begin
      logic [63:0] row;
      logic [1:0]  zero;
      row  = {color_data[2 * r + 1], color_data[2 * r]};
      zero = {slot_zero[color][2 * r + 1], slot_zero[color][2 * r]};
      for (int j = 0; j < 4; j++) begin
        logic [4:0] position;
        position = {place.left[4:2] + 3'(j < int'(place.left[1:0])), 2'(j)};
        block[r][j] = zero[position[4]] ? 2'b00 : row[{position, 1'b0} +: 2];
      end
    end

  // SELECTION STAGE
  alert_pos_t [1:0]     sel_alert;
  logic [1:0]           sel_serve;
  logic [3:0][3:0][1:0] sel_block;
  logic [7:0]           first_quad;
  logic [1:0][7:0]      sel_quad;
  logic                 sel_push;

  function automatic logic [7:0] quad_of(input logic [3:0][3:0][1:0] b, input alert_pos_t pos);
    logic [1:0] x0, x1, y0, y1;
    x0 = pos.x0[1:0];
    x1 = pos.x0[1:0] + 2'd1;
    y0 = pos.y0[1:0];
    y1 = pos.y0[1:0] + 2'd1;
    return {b[y1][x1], b[y1][x0], b[y0][x1], b[y0][x0]};
  endfunction

  assign sel_push = sel_valid && sel_final && out_count != 2'd2;

  always_ff @(posedge clk) begin
    if (sel_valid && !sel_final) first_quad <= quad_of(sel_block, sel_alert[0]);
    if (sel_load) begin
      sel_valid <= go;
      sel_final <= final_go;
      sel_alert <= in_key[in_read].alert;
      sel_serve <= serve;
      sel_block <= block;
    end
    if (rst) sel_valid <= 1'b0;
  end

  // A pixel served in an earlier pass keeps its quad, and a pixel without a sample reads zeros.
  always_comb
    for (int p = 0; p < 2; p++) begin
      if (sel_serve[p])                     sel_quad[p] = quad_of(sel_block, sel_alert[p]);
      else if (p == 0 && sel_alert[0].ok)   sel_quad[p] = first_quad;
      else                                       sel_quad[p] = '0;
    end

  logic [3:0] row_outside, row_kept;
  logic [1:0] half_outside, half_kept;
  logic       placing;

  assign row_outside  = look.move.row_outside;
  assign row_kept     = look.move.row_kept;
  assign half_outside = look.move.half_outside;
  assign half_kept    = look.move.half_kept;
  assign placing      = look.placing;

  // The first fragment of a line places the windows of all three colors (SLOT STATE below).
  // Each queue entry keeps a copy of its color's window, so the lookup does not choose among
  // the three windows.
  window_t    win_next [3];
  logic [2:0] moves;

  assign moves = look.moves;

  for (genvar c = 0; c < 3; c++) begin : g_move
    assign win_next[c] = moves[c] ? window_at(place) : win[c];
  end

  // Whether each entry's pixels lie in its window is registered, judged against the window of
  // the next clock: the one placed now when its color moves, or else the one in place.
  logic [1:0][1:0] placed_next;
  window_t         entry_win_next [2];
  logic [1:0]      placed_entering;
  logic            moved_entering;

  // Whether the window of a queued entry's color moves is written out from the entries' own
  // flags, so the head's choice comes last instead of a choice among the colors' moves.
  logic [1:0] entry_moved;
  logic       same_color;

  assign same_color = in_key[0].color == in_key[1].color;

  for (genvar e = 0; e < 2; e++) begin : g_moved
    assign entry_moved[e] = in_read == 1'(e) ? entry_look[e].placing
                            : entry_look[1 - e].placing
                              && (same_color || in_key[1 - e].first_of_line && !placed_color[in_key[e].color]);
  end

  assign moved_entering  = moves[in_key_entry.color];
  assign placed_entering = placed_at(in_key_entry, place) & {2{moved_entering}}
                           | placed_in(in_key_entry, win[in_key_entry.color]) & {2{!moved_entering}};

  always_comb
    for (int e = 0; e < 2; e++) begin
      logic moved;
      moved = entry_moved[e];
      if (push && in_write == 1'(e)) begin
        placed_next[e]    = placed_entering;
        entry_win_next[e] = moved_entering ? window_at(place) : win[in_key_entry.color];
      end else begin
        placed_next[e]    = placed_at(in_key[e], place) & {2{moved}}
                            | placed_in(in_key[e], entry_win[e]) & {2{!moved}};
        entry_win_next[e] = moved ? window_at(place) : entry_win[e];
      end
    end

  always_ff @(posedge clk) begin
    win          <= win_next;
    entry_win    <= entry_win_next;
    entry_placed <= placed_next;
  end

  // READ REQUESTS
  // One request is held until granted. Slots under the head's quads go first, then the same
  // slots of the other colors (at a line start their windows lie in the same place), then the
  // rest of the head's color, then the other colors.
  typedef struct packed {
    logic               epoch;
    logic [1:0]         color;
    logic [2:0]         slot;
    logic signed [10:0] row;
    logic signed [6:0]  half;
  } flight_t;

  typedef struct packed {
    logic [$clog2(FLIGHT)-1:0]   head;
    logic [$clog2(FLIGHT)-1:0]   tail;
    logic [$clog2(FLIGHT+1)-1:0] count;
  } flight_ptr_t;

  typedef struct packed {
    logic [1:0] color;
    logic [2:0] slot;
  } pick_t;

  flight_t     request [3], issue, offered;
  pick_t       choice, chosen;
  logic        found, was_found, choose;
  logic [2:0]  held;
  logic [1:0]  phase, next;
  logic        granted, answered, offered_before;
  logic [63:0] answer;
  logic        room;          // room in flight for a new request beside those on offer
  flight_ptr_t flight_ptr, flight_next;
  logic [$clog2(FLIGHT+1)-1:0] flight_count;
  flight_t     flight [FLIGHT];
  logic        landing, arrived, accept;
  flight_t     landed, arrival;
  logic [31:0] arrival_data;

  assign flight_count = flight_ptr.count;

  // PORT REGISTERS
  // The store may be placed far from the eye, so its grant and answer are registered here
  // before any logic. The grant and the answer's valid bit move the flight pointers, and a
  // false or lost one would pair every later answer with the wrong request, so both are
  // triplicated.
  logic [1:0] port_mismatch;
  logic       flight_mismatch;

  hmd_tmr_reg #(.W(1)) u_granted (
    .clk, .rst, .en(1'b1), .d(rd_grant), .q(granted), .mismatch(port_mismatch[0])
  );
  hmd_tmr_reg #(.W(1)) u_answered (
    .clk, .rst, .en(1'b1), .d(rd_valid), .q(answered), .mismatch(port_mismatch[1])
  );

  always_ff @(posedge clk) answer <= rd_data;

  assign mismatch = flight_mismatch || |port_mismatch;

  // The slot is picked a clock ahead from the slot state and issued if it is still empty. Its
  // row and half word are taken from the window when it is issued, so a window that moved in
  // between is read at its new place. The preference follows the head of the clock before.
  logic [7:0] under_q;
  logic [1:0] color_q;

  always_ff @(posedge clk) begin
    under_q <= (serve[0] ? wanted[0] : 8'h00) | (serve[1] ? wanted[1] : 8'h00);
    color_q <= color;
  end

  // The lowest slot of a mask, isolated as one bit and encoded with OR gates rather than a
  // priority chain.
  function automatic logic [3:0] lowest(input logic [7:0] mask);   // {found, slot}
    logic [7:0] first;
    first = mask & (~mask + 8'd1);
    return {|mask, |first[7:4], |{first[7:6], first[3:2]}, |{first[7], first[5], first[3], first[1]}};
  endfunction

  // First the preferred color, then the lowest other color with a slot in the mask.
  function automatic logic [5:0] pick(input logic [2:0][7:0] mask, input logic [1:0] first);
    logic [2:0][3:0] per_color;
    for (int c = 0; c < 3; c++) per_color[c] = lowest(mask[c]);
    if (per_color[first][3]) return {1'b1, first, per_color[first][2:0]};
    for (int c = 0; c < 3; c++) if (per_color[c][3]) return {1'b1, 2'(c), per_color[c][2:0]};
    return '0;
  endfunction

  always_comb begin
    logic [2:0][7:0] open, open_under;
    logic [5:0]      by_quad, by_color;
    for (int c = 0; c < 3; c++) open[c] = ~slot_valid[c] & ~slot_pending[c] & {8{placed_color[c]}};
    if (was_found) open[chosen.color][chosen.slot] = 1'b0;
    for (int c = 0; c < 3; c++) open_under[c] = open[c] & under_q;
    by_quad  = pick(open_under, color_q);
    by_color = pick(open, color_q);
    found    = by_quad[5] || by_color[5];
    {choice.color, choice.slot} = by_quad[5] ? by_quad[4:0] : by_color[4:0];
  end

  // A pick that waits for the port is kept until it goes, so a blocked request is not passed
  // over by the next pick.
  logic chosen_open, hold;

  assign chosen_open = !slot_valid[chosen.color][chosen.slot] && !slot_pending[chosen.color][chosen.slot]
                       && placed_color[chosen.color];
  assign hold        = was_found && chosen_open && !choose && !fresh;

  always_ff @(posedge clk) begin
    if (!hold) begin
      chosen    <= choice;
      was_found <= found && !fresh;
    end
    if (rst) was_found <= 1'b0;
  end

  always_comb begin
    issue.epoch = epoch;
    issue.color = chosen.color;
    issue.slot  = chosen.slot;
    issue.row   = win_row[chosen.color] + 11'(2'(chosen.slot[2:1] - win_row[chosen.color][1:0]));
    issue.half  = win_half[chosen.color] + 7'(chosen.slot[0] ^ win_half[chosen.color][0]);
    choose = was_found && chosen_open && !fresh && (!held[next] || granted) && room;
  end

  // The grant is registered in the store and again here, so a request learns its grant two
  // clocks after its offer. Three request channels are offered in turn, one a clock, and the
  // channel whose grant arrives is the one offered next. A channel that was granted takes the
  // next pick, and one that was not is offered again. No request is offered in two clocks
  // running, which the store would take twice.
  assign next    = phase == 2'd2 ? 2'd0 : phase + 2'd1;
  assign offered = request[next];      // the request offered two clocks before

  always_ff @(posedge clk) begin
    phase          <= next;
    offered_before <= rd_req;
    rd_req         <= choose || held[next] && !granted;
    if (choose) begin
      held[next]    <= 1'b1;
      request[next] <= issue;
      rd_addr       <= {issue.row[7:0], issue.half[3:1]};
    end else begin
      if (granted) held[next] <= 1'b0;
      rd_addr <= {offered.row[7:0], offered.half[3:1]};
    end
    if (rst) begin
      phase          <= '0;
      offered_before <= 1'b0;
      rd_req         <= 1'b0;
      held           <= '0;
    end
  end

  // Requests granted wait in order for their data. The pointers are triplicated, because a
  // wrong count would stop the requests of the eye for good.
  assign landing = answered && flight_count != 0;

  always_comb begin
    flight_next = flight_ptr;
    if (granted) flight_next.head = flight_ptr.head + 1'b1;
    if (landing) flight_next.tail = flight_ptr.tail + 1'b1;
    flight_next.count = flight_ptr.count + granted - landing;
  end

  // The room is judged a clock ahead from the next counts, leaving a place for each of the
  // two requests on offer whose grants are not yet known, granted or not, and one more, so no
  // sum lies between the pick and the issue.
  always_ff @(posedge clk) begin
    room <= 32'(flight_next.count) + 32'(offered_before) + 32'(rd_req) < FLIGHT - 1;
    if (rst) room <= 1'b0;
  end

  hmd_tmr_reg #(.W($bits(flight_ptr_t))) u_flight (
    .clk, .rst, .en(1'b1), .d(flight_next), .q(flight_ptr), .mismatch(flight_mismatch)
  );

  // The request at the tail is read a clock ahead into a register, from the next tail pointer,
  // and taken from the request itself when it is written to that place in the same clock.
  always_ff @(posedge clk) begin
    if (granted) flight[flight_ptr.head] <= offered;
    landed <= granted && flight_ptr.head == flight_next.tail ? offered : flight[flight_next.tail];
  end

  // A request lost to an upset would leave its slot pending for good, so a head that has
  // waited PATIENCE clocks has the pending reads of its color issued again.
  logic [7:0] patience;
  logic       impatient;

  assign impatient = patience == 8'(PATIENCE);

  always_ff @(posedge clk) begin
    waiting  <= head_waits;
    patience <= waiting && !impatient ? patience + 1'b1 : '0;
    if (rst) begin
      waiting  <= 1'b0;
      patience <= '0;
    end
  end

  // SLOT STATE
  // A landing is kept only if its slot still waits for that word in this line. A placement
  // drops every slot whose word changes, and the first fragment of a line drops them all,
  // so a line shows no word read before it started.
  // The answer is registered with its request and judged in the same clock against the window
  // that stands when it is registered: the one placed in this clock if the placement moves the
  // window of its color, or else the window as it is.
  function automatic logic in_window(input flight_t word, input logic signed [10:0] row,
                                     input logic signed [6:0] half);
    logic signed [11:0] rows;
    logic signed [7:0]  halves;
    rows   = 12'(word.row) - 12'(row);
    halves = 8'(word.half) - 8'(half);
    return rows[11:2] == '0 && halves[7:1] == '0;
  endfunction

  // The landing is judged against the placement of each queued entry at once, and the head's
  // result is picked like the lookup's, so the compare does not wait for the lookup.
  logic       landed_moves, landed_in_place, landed_in_window, arrival_in;
  logic [1:0] landed_at;

  for (genvar e = 0; e < 2; e++) begin : g_landed
    place_t at;

    assign at           = first_done || !in_key[e].alert[0].ok ? in_key[e].place_b : in_key[e].place_a;
    assign landed_at[e] = in_window(landed, at.row, at.half);
  end

  assign landed_moves     = moves[landed.color];
  assign landed_in_place  = landed_at[in_read];
  assign landed_in_window = in_window(landed, win_row[landed.color], win_half[landed.color]);

  always_ff @(posedge clk) begin
    arrived      <= landing;
    arrival      <= landed;
    arrival_data <= landed.half[0] ? answer[63:32] : answer[31:0];
    arrival_in   <= landed_moves && landed_in_place || !landed_moves && landed_in_window;
    if (rst) arrived <= 1'b0;
  end

  assign accept = arrived && arrival.epoch == epoch && arrival_in;

  // Each slot keeps its three colors in distributed RAM, read at the head's color.
  for (genvar s = 0; s < 8; s++) begin : g_slot
    logic [31:0] words [4];

    always_ff @(posedge clk)
      if (accept && arrival.slot == 3'(s))
        words[arrival.color] <= arrival_data;

    assign color_data[s] = words[color];
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      slot_valid[arrival.color][arrival.slot]   <= 1'b1;
      slot_pending[arrival.color][arrival.slot] <= 1'b0;
      slot_zero[arrival.color][arrival.slot]    <= 1'b0;
    end

    if (choose) slot_pending[chosen.color][chosen.slot] <= 1'b1;
    if (impatient) slot_pending[color] <= '0;

    // The first fragment of a line places the windows of all three colors, whose pixels lie
    // close together, so that green and blue load while red is served. Their slots are all
    // empty after the line start, so they are set from the new window alone.
    for (int c = 0; c < 3; c++)
      if (placing && c == int'(color)) begin
        placed_color[c] <= 1'b1;
        for (int s = 0; s < 8; s++) begin
          logic outside;
          outside = row_outside[s >> 1] || half_outside[s & 1];
          if (!row_kept[s >> 1] || !half_kept[s & 1]) begin
            slot_valid[c][s]   <= outside;
            slot_zero[c][s]    <= outside;
            slot_pending[c][s] <= 1'b0;
          end else if (!slot_valid[c][s] && outside) begin
            slot_valid[c][s] <= 1'b1;
            slot_zero[c][s]  <= 1'b1;
          end
        end
      end else if (placing && first_of_line && !placed_color[c]) begin
        placed_color[c] <= 1'b1;
        for (int s = 0; s < 8; s++) begin
          slot_valid[c][s] <= row_outside[s >> 1] || half_outside[s & 1];
          slot_zero[c][s]  <= row_outside[s >> 1] || half_outside[s & 1];
        end
      end

    if (fresh) begin
      slot_valid   <= '0;
      slot_pending <= '0;
      placed_color <= '0;
      epoch        <= !epoch;
    end

    if (rst) begin
      slot_valid   <= '0;
      slot_pending <= '0;
      slot_zero    <= '0;
      placed_color <= '0;
      epoch        <= 1'b0;
    end
  end

  // OUTPUT QUEUE
  // The payload of every fragment taken in is written into a ring of eight in distributed RAM,
  // and only the alert quads go through the output queue. At most six fragments are inside
  // (one entering, two queued, one selected, two out), and they leave in order, so the oldest
  // payload lies the fragment count behind the write pointer. The read pointer is derived
  // rather than stored, so an upset of the write pointer moves both and spoils only the
  // fragments inside. The quads' read pointer is set from their write pointer and count like
  // the input queue's.
  typedef struct packed {
    logic [2:0][11:0]   win_x;
    logic [2:0][11:0]   win_y;
    logic [2:0]         win_en;
    sample_t [1:0][1:0] sample;
    logic [1:0]         color;
    logic [1:0]         present;
    logic [8:0]         pair_index;
    logic [1:0]         slot;
    logic [1:0][5:0]    fx;
    logic [1:0][5:0]    fy;
    logic               warm;
  } payload_t;

  payload_t        payload [8];
  payload_t        pay_entry, pay_head;
  logic [2:0]      pay_write, pay_read;
  logic [1:0][7:0] out_quad [2];
  logic [1:0][7:0] quad_head;
  logic            out_write, out_read;
  logic            pop;

  always_comb begin
    pay_entry.win_x      = in_win_x;
    pay_entry.win_y      = in_win_y;
    pay_entry.win_en     = in_win_en;
    pay_entry.sample     = in_side_t.sample;
    pay_entry.color      = in_side_t.color;
    pay_entry.present    = in_side_t.present;
    pay_entry.pair_index = in_side_t.pair_index;
    pay_entry.slot       = in_side_t.slot;
    pay_entry.warm       = in_warm;
    for (int p = 0; p < 2; p++) begin
      pay_entry.fx[p] = in_alert[p].fx;
      pay_entry.fy[p] = in_alert[p].fy;
    end
  end

  assign pop      = frag_valid && frag_ready;
  assign pay_read = pay_write - 3'(enter_valid) - 3'(in_count) - 3'(sel_valid && sel_final)
                    - 3'(out_count);
  assign pay_head = payload[pay_read];
  assign quad_head = out_quad[out_read];

  logic       out_write_next;
  logic [1:0] out_count_next;

  assign out_write_next = out_write ^ sel_push;
  assign out_count_next = out_count + 2'(sel_push) - 2'(pop);

  always_ff @(posedge clk) begin
    if (take) begin
      payload[pay_write] <= pay_entry;
      pay_write          <= pay_write + 1'b1;
    end
    if (sel_push) out_quad[out_write] <= sel_quad;
    out_write <= out_write_next;
    out_read  <= out_write_next ^ (out_count_next == 2'd1);
    out_count <= out_count_next;
    if (rst) begin
      pay_write <= '0;
      out_count <= '0;
      out_write <= 1'b0;
      out_read  <= 1'b0;
    end
  end

  always_comb begin
    side_t side;
    side            = '0;
    side.sample     = pay_head.sample;
    side.color      = pay_head.color;
    side.present    = pay_head.present;
    side.pair_index = pay_head.pair_index;
    side.slot       = pay_head.slot;
    for (int p = 0; p < 2; p++) begin
      side.alert[p].texel = quad_head[p];
      side.alert[p].fx    = pay_head.fx[p];
      side.alert[p].fy    = pay_head.fy[p];
    end
    frag_side = side;
  end

  assign frag_valid  = out_count != 2'd0;
  assign frag_win_x  = pay_head.win_x;
  assign frag_win_y  = pay_head.win_y;
  assign frag_win_en = pay_head.win_en;
  assign frag_warm   = pay_head.warm;

endmodule
