// Fragment generator of one eye: pixel pairs, one color a clock, windows and payload.
module hmd_warp_frag
  import hmd_warp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   line_start,
  input  logic                   line_warm,   // warm-up line: its fragments only fetch tiles
  input  logic [9:0]             line,
  input  logic                   buffer,
  input  line_info_t             info,
  output logic                   busy,
  output logic                   line_read,   // the point buffer is free again

  output logic                   point_re,
  output logic [8:0]             point_addr,
  input  logic [35:0]            point_data,
  input  logic                   point_valid,

  output logic                   frag_valid,
  input  logic                   frag_ready,
  output logic [2:0][11:0]       frag_win_x,
  output logic [2:0][11:0]       frag_win_y,
  output logic [2:0]             frag_win_en,
  output logic [SIDE_W-1:0]      frag_side,
  output alert_pos_t [1:0]       frag_alert,
  output logic                   frag_warm,
  output logic                   split,
  output logic                   mismatch
);

  typedef enum logic [1:0] {IDLE, LOAD, RUN} state_t;

  // Combination j holds color j / 2 and pair j % 2 (0 fixed, 1 rotated).
  typedef struct packed {
    logic               ok;
    logic signed [17:0] u;
    logic signed [17:0] v;
  } point_t;

  // Texel positions keep 13 bits, one more than a window, so splits see the true distance.
  typedef struct packed {
    logic               ok;
    logic signed [12:0] x0;
    logic signed [12:0] y0;
    logic [5:0]         fx;
    logic [5:0]         fy;
  } pixel_t;

  // Sequence state is triplicated, so an upset cannot stop the line.
  typedef struct packed {
    state_t     state;
    logic       warm;
    logic       target;
    logic [1:0] slot;
    logic [3:0] active;
    logic [2:0] world;
    logic [3:0] load_count;
    logic [8:0] pair_index;
    logic [1:0] color;
    logic       fetching;
    logic [2:0] fetch_count;
    logic [5:0] fetch_column;
  } ctrl_t;

  ctrl_t ctrl, ctrl_next;

  hmd_tmr_reg #(.W($bits(ctrl_t))) u_ctrl (
    .clk, .rst, .en(1'b1), .d(ctrl_next), .q(ctrl), .mismatch(mismatch)
  );

  state_t     state;
  logic       target;
  logic [1:0] slot;
  logic [3:0] active;
  logic [2:0] world;
  logic [8:0] pair_index;
  logic [1:0] color;
  logic [3:0] load_count;
  logic [2:0] fetch_count;
  logic [5:0] fetch_column;
  logic       fetching;

  assign state        = ctrl.state;
  assign target       = ctrl.target;
  assign slot         = ctrl.slot;
  assign active       = ctrl.active;
  assign world        = ctrl.world;
  assign pair_index   = ctrl.pair_index;
  assign color        = ctrl.color;
  assign load_count   = ctrl.load_count;
  assign fetch_count  = ctrl.fetch_count;
  assign fetch_column = ctrl.fetch_column;
  assign fetching     = ctrl.fetching;

  logic signed [23:0] acc_u [6];    // 32 times the coordinate, less 1024 (32 texels in Q11.6)
  logic signed [23:0] acc_v [6];
  logic signed [18:0] step_u [6];
  logic signed [18:0] step_v [6];
  logic               segment_ok [6];
  point_t             current [6];
  point_t             upcoming [6];

  // POINT READS
  logic       read_issue;
  logic [2:0] read_combo;
  logic [5:0] read_column;
  logic       read_to_current;

  logic       return_valid;
  logic [2:0] return_combo;
  logic       return_to_current;

  always_comb begin
    read_issue      = 1'b0;
    read_combo      = '0;
    read_column     = '0;
    read_to_current = 1'b0;
    if (state == LOAD && load_count < 4'd12) begin
      read_issue      = 1'b1;
      read_combo      = load_count < 4'd6 ? 3'(load_count) : 3'(load_count - 4'd6);
      read_column     = load_count < 4'd6 ? 6'd0 : 6'd1;
      read_to_current = load_count < 4'd6;
    end else if (fetching) begin
      read_issue  = 1'b1;
      read_combo  = fetch_count;
      read_column = fetch_column;
    end
  end

  // The read goes to the RAM from registers a clock after it is decided.
  logic [1:0] read_color;
  logic       read_q, read_to_current_q;
  logic [2:0] read_combo_q;

  assign read_color = read_combo[2:1];

  always_ff @(posedge clk) begin
    read_q            <= read_issue;
    read_combo_q      <= read_combo;
    read_to_current_q <= read_to_current;
    point_addr        <= {target, read_combo[0],
                          7'({read_color, 5'b0}) + 7'(read_color) + 7'(read_column)};
    if (rst) read_q <= 1'b0;
  end

  assign point_re = read_q;

  point_t returned;
  assign returned = '{ok: point_valid, u: point_data[17:0], v: point_data[35:18]};

  // FRAGMENT SAMPLE STAGE
  logic   p_full, p_take;
  logic   s_go, s_ok_next, s_last;
  logic   segment_end;

  // The sample stage advances on a register set from next-state values, including a
  // prediction of whether the stage behind it can take a fragment. No ready chain
  // reaches the sequence, and the wide enables start at flip-flops.
  logic       adv_q, transition_q;
  logic [2:0] adv_color_q;
  assign s_go        = adv_q;
  assign s_last      = pair_index == 9'd511 && color == 2'd2;
  assign segment_end = color == 2'd2 && pair_index[3:0] == 4'hf;

  function automatic pixel_t sample(input logic signed [23:0] au, input logic signed [23:0] av,
                                    input logic signed [18:0] du, input logic signed [18:0] dv,
                                    input logic odd, input logic ok);
    logic signed [24:0] su, sv;
    pixel_t px;
    su = 25'(au) + (odd ? 25'(du) : 25'sd0);
    sv = 25'(av) + (odd ? 25'(dv) : 25'sd0);
    px.ok = ok;
    px.x0 = 13'(su >>> 11);
    px.y0 = 13'(sv >>> 11);
    px.fx = su[10:5];
    px.fy = sv[10:5];
    return px;
  endfunction

  pixel_t     p_pixel [2][2];   // [pair][pixel]
  logic [1:0] p_color;
  logic [8:0] p_pair_index;

  always_ff @(posedge clk) begin
    if (s_go) begin
      for (int k = 0; k < 2; k++)
        for (int p = 0; p < 2; p++)
          p_pixel[k][p] <= sample(acc_u[2 * color + k], acc_v[2 * color + k],
                                  step_u[2 * color + k], step_v[2 * color + k],
                                  p[0], segment_ok[2 * color + k]);
      p_color      <= color;
      p_pair_index <= pair_index;
    end
  end

  // LINE SEQUENCE
  logic init, advance, transition;

  assign init       = state == LOAD && load_count == 4'd15;
  assign advance    = state == RUN && s_go;
  assign transition = advance && segment_end && !s_last;
  always_ff @(posedge clk) begin
    logic adv_next;
    adv_next     = ctrl_next.state == RUN && s_ok_next;
    adv_q        <= adv_next;
    for (int c = 0; c < 3; c++) adv_color_q[c] <= adv_next && ctrl_next.color == 2'(c);
    transition_q <= adv_next && ctrl_next.color == 2'd2 && ctrl_next.pair_index[3:0] == 4'hf
                    && ctrl_next.pair_index != 9'd511;
    line_read    <= advance && s_last;
    if (rst) begin
      line_read    <= 1'b0;
      adv_q        <= 1'b0;
      adv_color_q  <= '0;
      transition_q <= 1'b0;
    end
  end

  always_comb begin
    ctrl_next = ctrl;
    if (fetching) begin
      ctrl_next.fetch_count = fetch_count + 1'b1;
      if (fetch_count == 3'd5) ctrl_next.fetching = 1'b0;
    end
    unique case (state)
      IDLE: if (line_start) begin
        ctrl_next.state      = LOAD;
        ctrl_next.warm       = line_warm;
        ctrl_next.target     = buffer;
        ctrl_next.slot       = line[1:0];
        ctrl_next.active     = info.active;
        ctrl_next.world      = info.world;
        ctrl_next.load_count = '0;
        ctrl_next.pair_index = '0;
        ctrl_next.color      = '0;
      end
      LOAD: begin
        if (load_count != 4'd15) ctrl_next.load_count = load_count + 1'b1;
        if (init) begin
          ctrl_next.fetching     = 1'b1;
          ctrl_next.fetch_count  = '0;
          ctrl_next.fetch_column = 6'd2;
          ctrl_next.state        = RUN;
        end
      end
      RUN: if (advance) begin
        ctrl_next.color = color == 2'd2 ? 2'd0 : color + 1'b1;
        if (color == 2'd2) ctrl_next.pair_index = pair_index + 1'b1;
        if (transition && pair_index[8:4] < 5'd30) begin
          ctrl_next.fetching     = 1'b1;
          ctrl_next.fetch_count  = '0;
          ctrl_next.fetch_column = 6'(pair_index[8:4]) + 6'd3;
        end
        if (s_last) ctrl_next.state = IDLE;
      end
      default: ctrl_next.state = IDLE;
    endcase
  end

  // Point reads land three clocks after they are decided, through a register behind the RAM.
  point_t     landed;
  logic       landed_valid, landed_to_current;
  logic [2:0] landed_combo;

  always_ff @(posedge clk) begin
    return_valid      <= read_q;
    return_combo      <= read_combo_q;
    return_to_current <= read_to_current_q;
    landed            <= returned;
    landed_valid      <= return_valid;
    landed_combo      <= return_combo;
    landed_to_current <= return_to_current;
    if (landed_valid) begin
      if (landed_to_current) current[landed_combo] <= landed;
      else                   upcoming[landed_combo] <= landed;
    end

    if (init) begin
      for (int j = 0; j < 6; j++) begin
        acc_u[j]      <= (24'(current[j].u) <<< 5) - 24'sd1024;
        acc_v[j]      <= (24'(current[j].v) <<< 5) - 24'sd1024;
        step_u[j]     <= 19'(upcoming[j].u) - 19'(current[j].u);
        step_v[j]     <= 19'(upcoming[j].v) - 19'(current[j].v);
        segment_ok[j] <= current[j].ok && upcoming[j].ok;
        current[j]    <= upcoming[j];
      end
    end

    for (int c = 0; c < 3; c++)
      if (adv_color_q[c])
        for (int k = 0; k < 2; k++) begin
          acc_u[2 * c + k] <= acc_u[2 * c + k] + (24'(step_u[2 * c + k]) <<< 1);
          acc_v[2 * c + k] <= acc_v[2 * c + k] + (24'(step_v[2 * c + k]) <<< 1);
        end

    if (transition_q)
      for (int j = 0; j < 6; j++) begin
        step_u[j]     <= 19'(upcoming[j].u) - 19'(current[j].u);
        step_v[j]     <= 19'(upcoming[j].v) - 19'(current[j].v);
        segment_ok[j] <= current[j].ok && upcoming[j].ok;
        current[j]    <= upcoming[j];
      end

    if (rst) begin
      return_valid <= 1'b0;
      landed_valid <= 1'b0;
    end
  end


  // SPLIT DECISION
  logic [1:0] pair_used;
  logic       p2_full, p2_take;
  pixel_t     p2_pixel [2][2];
  logic [1:0] p2_color;
  logic [8:0] p2_pair_index;
  logic [1:0] p2_split, p2_x_first, p2_y_first;   // per pair

  // Farther apart than two texels, tested on the bits of the difference.
  function automatic logic far(input logic signed [12:0] a, input logic signed [12:0] b);
    logic signed [13:0] d;
    d = 14'(a) - 14'(b);
    return !(d[13:2] == '0 && d[1:0] != 2'd3 || &d[13:2] && d[1]);
  endfunction

  // Positions below -2048 are clamped to it.
  function automatic logic [11:0] window(input logic signed [12:0] position);
    return position[12] && !position[11] ? 12'h800 : position[11:0];
  endfunction

  always_comb begin
    pair_used = '0;
    for (int l = 0; l < 3; l++)
      if (active[l]) pair_used[world[l]] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (p_take) begin
      p2_pixel      <= p_pixel;
      p2_color      <= p_color;
      p2_pair_index <= p_pair_index;
      for (int k = 0; k < 2; k++) begin
        p2_split[k]   <= p_pixel[k][0].ok && p_pixel[k][1].ok
                         && (far(p_pixel[k][0].x0, p_pixel[k][1].x0)
                             || far(p_pixel[k][0].y0, p_pixel[k][1].y0));
        p2_x_first[k] <= p_pixel[k][0].x0 <= p_pixel[k][1].x0;
        p2_y_first[k] <= p_pixel[k][0].y0 <= p_pixel[k][1].y0;
      end
    end
  end

  logic       q_full, q_take, q_split;
  pixel_t     q_pixel [2][2];
  logic [1:0] q_color;
  logic [8:0] q_pair_index;
  logic [1:0] q_x_first, q_y_first;

  always_ff @(posedge clk) begin
    if (p2_take) begin
      q_pixel      <= p2_pixel;
      q_color      <= p2_color;
      q_pair_index <= p2_pair_index;
      q_split      <= |(pair_used & p2_split);
      q_x_first    <= p2_x_first;
      q_y_first    <= p2_y_first;
    end
  end

  // WINDOWS AND PAYLOAD
  // The alert position is ((64 x0 + fx - 96) >> 2) in alert texels less half a texel, the
  // fixed coordinate divided by 4 and taken apart like any sample.
  function automatic alert_pos_t alert_position(input pixel_t px);
    logic signed [19:0] scaled;
    alert_pos_t pos;
    scaled = (20'(px.x0) <<< 6) + 20'(px.fx) - 20'sd96;
    pos.x0 = 11'(scaled >>> 8);
    pos.fx = scaled[7:2];
    scaled = (20'(px.y0) <<< 6) + 20'(px.fy) - 20'sd96;
    pos.y0 = 11'(scaled >>> 8);
    pos.fy = scaled[7:2];
    pos.ok = px.ok;
    return pos;
  endfunction

  alert_pos_t [1:0] alert_pos;
  logic       second_half;
  logic [1:0] present;
  logic [1:0] pair_has;
  logic [11:0] win_x [2];
  logic [11:0] win_y [2];
  side_t      side;

  always_comb begin
    present = !q_split ? 2'b11 : second_half ? 2'b10 : 2'b01;
    side    = '0;
    for (int k = 0; k < 2; k++) begin
      logic use0, use1, take_x0, take_y0;
      use0 = present[0] && q_pixel[k][0].ok;
      use1 = present[1] && q_pixel[k][1].ok;
      pair_has[k] = use0 || use1;
      take_x0 = use0 && (!use1 || q_x_first[k]);
      take_y0 = use0 && (!use1 || q_y_first[k]);
      win_x[k] = window(take_x0 ? q_pixel[k][0].x0 : q_pixel[k][1].x0);
      win_y[k] = window(take_y0 ? q_pixel[k][0].y0 : q_pixel[k][1].y0);
      for (int p = 0; p < 2; p++) begin
        // Bank coordinates come from the unclamped positions, since a window clamped at
        // -2048 reads only zeros whatever quad is picked.
        side.sample[k][p].valid = present[p] && q_pixel[k][p].ok;
        side.sample[k][p].bx    = q_pixel[k][p].x0[1:0];
        side.sample[k][p].by    = q_pixel[k][p].y0[1:0];
        side.sample[k][p].fx    = q_pixel[k][p].fx;
        side.sample[k][p].fy    = q_pixel[k][p].fy;
      end
    end
    for (int p = 0; p < 2; p++) begin
      alert_pos[p]    = alert_position(q_pixel[0][p]);
      alert_pos[p].ok = present[p] && q_pixel[0][p].ok && active[3] && !ctrl.warm;
    end
    side.color      = q_color;
    side.present    = present;
    side.pair_index = q_pair_index;
    side.slot       = slot;
  end

  // OUTPUT QUEUE
  // Two entries, so the cache's ready reaches only the queue.
  typedef struct packed {
    logic [2:0][11:0] win_x;
    logic [2:0][11:0] win_y;
    logic [2:0]       win_en;
    side_t            side;
    alert_pos_t [1:0] alert;
    logic             warm;
  } frag_t;

  frag_t      entry, head, tail;
  logic [1:0] count;
  logic       push, pop;

  always_comb begin
    for (int l = 0; l < 3; l++) begin
      entry.win_x[l]  = win_x[world[l]];
      entry.win_y[l]  = win_y[world[l]];
      entry.win_en[l] = active[l] && pair_has[world[l]];
    end
    entry.side  = side;
    entry.alert = alert_pos;
    entry.warm  = ctrl.warm;
  end

  // READY CHAIN AND ITS PREDICTION
  function automatic logic sample_ready(input logic p_full_now, input logic p2_full_now,
                                        input logic q_full_now, input logic q_split_now,
                                        input logic second_now, input logic [1:0] count_now);
    logic q_go, p2_go, p_go;
    q_go  = q_full_now && count_now != 2'd2 && (!q_split_now || second_now);
    p2_go = p2_full_now && (!q_full_now || q_go);
    p_go  = p_full_now && (!p2_full_now || p2_go);
    return !p_full_now || p_go;
  endfunction

  assign q_take  = q_full && count != 2'd2 && (!q_split || second_half);
  assign p2_take = p2_full && (!q_full || q_take);
  assign p_take  = p_full && (!p2_full || p2_take);
  assign push    = q_full && count != 2'd2;
  assign pop     = frag_valid && frag_ready;

  logic       p_full_next, p2_full_next, q_full_next, q_split_next, second_next;
  logic [1:0] count_next;

  always_comb begin
    p_full_next  = s_go ? 1'b1 : p_take ? 1'b0 : p_full;
    p2_full_next = p_take ? 1'b1 : p2_take ? 1'b0 : p2_full;
    q_full_next  = p2_take ? 1'b1 : q_take ? 1'b0 : q_full;
    q_split_next = p2_take ? |(pair_used & p2_split) : q_split;
    second_next  = push && q_split ? !second_half : second_half;
    count_next   = count + 2'(push) - 2'(pop);
  end

  assign s_ok_next = sample_ready(p_full_next, p2_full_next, q_full_next, q_split_next,
                                  second_next, count_next);

  always_ff @(posedge clk) begin
    p_full      <= p_full_next;
    p2_full     <= p2_full_next;
    q_full      <= q_full_next;
    second_half <= second_next;
    count       <= count_next;
    split       <= push && q_split && !second_half && !ctrl.warm;
    unique case ({push, pop})
      2'b10: begin
        if (count == 2'd0) head <= entry;
        else               tail <= entry;
      end
      2'b01: head <= tail;
      2'b11: begin
        if (count == 2'd1) head <= entry;
        else begin
          head <= tail;
          tail <= entry;
        end
      end
      default: ;
    endcase
    if (rst) begin
      count       <= '0;
      p_full      <= 1'b0;
      p2_full     <= 1'b0;
      q_full      <= 1'b0;
      second_half <= 1'b0;
      split       <= 1'b0;
    end
  end

  // A new line waits until its predecessor has left the split stages.
  assign busy = state != IDLE || p_full || p2_full || q_full;

  assign frag_valid  = count != 2'd0;
  assign frag_win_x  = head.win_x;
  assign frag_win_y  = head.win_y;
  assign frag_win_en = head.win_en;
  assign frag_side   = head.side;
  assign frag_alert  = head.alert;
  assign frag_warm   = head.warm;

endmodule
