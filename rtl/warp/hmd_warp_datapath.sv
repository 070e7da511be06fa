// Pixel datapath of one eye: two lanes of four filters and the blend, then the line buffer write.
module hmd_warp_datapath
  import hmd_warp_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,

  input  logic                   win_valid,
  output logic                   win_ready,
  input  logic [15:0][15:0]      win_scene,   // bank order, n = 4 (y mod 4) + (x mod 4)
  input  logic [15:0][7:0]       win_sensor,
  input  logic [15:0][3:0]       win_symbol,
  input  logic [2:0]             win_masked,
  input  logic [SIDE_W-1:0]      win_side,

  // line state by slot
  input  logic [3:0][9:0]        slot_line,
  input  logic [3:0][3:0]        slot_active,
  input  logic [3:0][2:0]        slot_world,

  input  logic [3:0][2:0]        layer_ctrl,
  input  logic [3:0][8:0]        alpha,
  input  logic [3:0][2:0][8:0]   tint,

  output logic                   lb_we,
  output logic [1:0]             lb_slot,
  output logic [9:0]             lb_x,
  output logic [23:0]            lb_rgb,
  output logic                   lb_done,
  output logic [9:0]             lb_line
);

  // Each blend takes its layer two clocks before the running value and gives its result three
  // clocks after it, so the blends of a lane follow each other every three clocks.
  localparam int FILTER_LATENCY = 6;
  localparam int BLEND_STEP     = 3;
  localparam int BLEND_LATENCY  = 5;

  function automatic int blend_count();
    int n = 0;
    for (int l = 0; l < 4; l++) if (BUILT_LAYERS[l]) n++;
    return n;
  endfunction

  localparam int LANE_LATENCY = FILTER_LATENCY + BLEND_STEP * (blend_count() - 1) + BLEND_LATENCY;

  assign win_ready = 1'b1;

  // WINDOW REGISTER
  logic              w_valid;
  logic [15:0][15:0] w_scene;
  logic [15:0][7:0]  w_sensor;
  logic [15:0][3:0]  w_symbol;
  logic [2:0]        w_masked;
  side_t             w_side;

  always_ff @(posedge clk) begin
    w_valid  <= win_valid;
    w_scene  <= win_scene;
    w_sensor <= win_sensor;
    w_symbol <= win_symbol;
    w_masked <= win_masked;
    w_side   <= side_t'(win_side);
    if (rst) w_valid <= 1'b0;
  end

  // CHANNEL AND SAMPLE SELECTION
  typedef struct packed {
    logic       valid;
    logic [1:0] color;
    logic [9:0] x;
    logic [1:0] slot;
    logic [3:0] skip;
    logic       last;
  } lane_meta_t;

  function automatic logic [7:0] channel(input logic [15:0] texel, input logic [1:0] color);
    unique case (color)
      2'd0:    return {texel[15:11], texel[15:13]};
      2'd1:    return {texel[10:5], texel[10:9]};
      default: return {texel[4:0], texel[4:2]};
    endcase
  endfunction

  // The scene channel is taken a clock ahead of the quads, so the texel multiplexers of the
  // two steps do not share a path.
  lane_meta_t        pick_meta [2];
  sample_t           pick_sample [2][3];  // [lane][stored layer]
  alert_t            pick_alert [2];
  logic [15:0][7:0]  pick_scene, pick_sensor;
  logic [15:0][3:0]  pick_symbol;

  always_ff @(posedge clk) begin
    for (int n = 0; n < 16; n++) pick_scene[n] <= channel(w_scene[n], w_side.color);
    pick_sensor <= w_sensor;
    pick_symbol <= w_symbol;
    for (int p = 0; p < 2; p++) begin
      logic [3:0] active;
      active = slot_active[w_side.slot];
      for (int l = 0; l < 3; l++)
        pick_sample[p][l] <= w_side.sample[slot_world[w_side.slot][l]][p];
      pick_alert[p]      <= w_side.alert[p];
      pick_meta[p].valid <= w_valid && w_side.present[p];
      pick_meta[p].color <= w_side.color;
      pick_meta[p].x     <= {w_side.pair_index, p[0]};
      pick_meta[p].slot  <= w_side.slot;
      pick_meta[p].last  <= w_side.pair_index == 9'd511 && p == 1;
      pick_meta[p].skip  <= ~active | {1'b0, w_masked};
    end
    if (rst) begin
      pick_meta[0].valid <= 1'b0;
      pick_meta[1].valid <= 1'b0;
    end
  end

  // QUADS FROM BANK ORDER
  typedef logic [3:0][7:0] quad_t;   // t11, t01, t10, t00

  logic [1:0][2:0][3:0][7:0] stored;
  sample_t [1:0][2:0]        pick_layer;

  always_comb
    for (int p = 0; p < 2; p++)
      for (int l = 0; l < 3; l++) pick_layer[p][l] = pick_sample[p][l];

  hmd_warp_quad u_quad (
    .clk, .scene(pick_scene), .sensor(pick_sensor), .symbol(pick_symbol), .sample(pick_layer),
    .quad(stored)
  );

  lane_meta_t quad_meta [2];
  quad_t      quad [2][4];     // [lane][layer]
  quad_t      alert_quad [2];
  logic [5:0] quad_fx [2][4];
  logic [5:0] quad_fy [2][4];

  always_comb
    for (int p = 0; p < 2; p++) begin
      quad[p][0] = stored[p][0];
      quad[p][1] = stored[p][1];
      for (int i = 0; i < 4; i++) quad[p][2][i] = {stored[p][2][i][3:0], stored[p][2][i][3:0]};
      quad[p][3] = alert_quad[p];
    end

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      quad_meta[p] <= pick_meta[p];
      for (int i = 0; i < 4; i++) alert_quad[p][i] <= {4{pick_alert[p].texel[i]}};
      for (int l = 0; l < 3; l++) begin
        quad_fx[p][l] <= pick_sample[p][l].fx;
        quad_fy[p][l] <= pick_sample[p][l].fy;
      end
      quad_fx[p][3] <= pick_alert[p].fx;
      quad_fy[p][3] <= pick_alert[p].fy;
    end
    if (rst) begin
      quad_meta[0].valid <= 1'b0;
      quad_meta[1].valid <= 1'b0;
    end
  end

  // DELAY RINGS
  // Values that only wait beside the lanes go round distributed RAM rings instead of flip-flop
  // chains. Every ring is written at the same pointer each clock, and a tap reads it a fixed
  // distance back into a register.
  logic [4:0] ring_ptr;

  always_ff @(posedge clk) ring_ptr <= ring_ptr + 1'b1;

  // LANES
  typedef struct packed {
    logic       valid;
    logic [1:0] color;
    logic [3:0] skip;
  } lane_tap_t;

  typedef struct packed {
    logic [1:0] color;
    logic [9:0] x;
    logic [1:0] slot;
    logic       last;
  } lane_out_t;

  lane_meta_t lane_meta [2];
  logic [7:0] lane_value [2];

  for (genvar p = 0; p < 2; p++) begin : g_lane
    lane_tap_t meta_d [LANE_LATENCY];
    lane_out_t out_ring [32];
    lane_out_t out_meta;
    logic [7:0] acc [5];

    // Valid, color and skip step through flip-flops to the blends that use them, and the
    // rest of the fragment waits in the ring until the lane's value comes out.
    always_ff @(posedge clk) begin
      meta_d[0] <= '{valid: quad_meta[p].valid, color: quad_meta[p].color, skip: quad_meta[p].skip};
      for (int i = 1; i < LANE_LATENCY; i++) meta_d[i] <= meta_d[i-1];
      out_ring[ring_ptr] <= '{color: quad_meta[p].color, x: quad_meta[p].x,
                              slot: quad_meta[p].slot, last: quad_meta[p].last};
      out_meta <= out_ring[5'(ring_ptr - 5'(LANE_LATENCY - 1))];
      if (rst) for (int i = 0; i < LANE_LATENCY; i++) meta_d[i].valid <= 1'b0;
    end

    // Every filter runs at once. Layer l blends in from stage FILTER_LATENCY + BLEND_STEP *
    // (built layers below l), so its filtered value waits that many blend steps.
    assign acc[0] = 8'd0;
    for (genvar l = 0; l < 4; l++) begin : g_layer
      if (BUILT_LAYERS[l]) begin : g_built
        localparam int BELOW = $countones(BUILT_LAYERS & ((4'b1 << l) - 4'b1));
        localparam int START = FILTER_LATENCY - 1 + BLEND_STEP * BELOW;
        localparam int DELAY = BLEND_STEP * BELOW;
        lane_tap_t  meta_in;
        logic [7:0] filtered, val, acc_in;

        hmd_warp_filter u_filter (
          .clk, .t00(quad[p][l][0]), .t10(quad[p][l][1]), .t01(quad[p][l][2]),
          .t11(quad[p][l][3]), .fx(quad_fx[p][l]), .fy(quad_fy[p][l]), .val(filtered)
        );

        if (DELAY == 0) begin : g_direct
          assign val = filtered;
        end else begin : g_delayed
          logic [7:0] held [16];
          logic [7:0] held_out;
          always_ff @(posedge clk) begin
            held[ring_ptr[3:0]] <= filtered;
            held_out <= held[4'(ring_ptr[3:0] - 4'(DELAY - 1))];
          end
          assign val = held_out;
        end

        assign acc_in  = acc[l];
        assign meta_in = meta_d[START];
        hmd_warp_blend #(.OVERLAY(l >= 2)) u_blend (
          .clk, .val, .acc_in, .skip(meta_in.skip[l]),
          .add_mode(layer_ctrl[l][2]), .alpha(alpha[l]), .tint(tint[l][meta_in.color]),
          .acc_out(acc[l + 1])
        );
      end else begin : g_skipped
        assign acc[l + 1] = acc[l];
      end
    end

    always_comb begin
      lane_meta[p]       = '0;
      lane_meta[p].valid = meta_d[LANE_LATENCY - 1].valid;
      lane_meta[p].color = out_meta.color;
      lane_meta[p].x     = out_meta.x;
      lane_meta[p].slot  = out_meta.slot;
      lane_meta[p].last  = out_meta.last;
    end
    assign lane_value[p] = acc[4];
  end

  // PIXEL ASSEMBLY
  logic [1:0][7:0] red, green;
  logic [1:0]      complete;

  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++)
      if (lane_meta[p].valid) begin
        if (lane_meta[p].color == 2'd0) red[p]   <= lane_value[p];
        if (lane_meta[p].color == 2'd1) green[p] <= lane_value[p];
      end
  end

  for (genvar p = 0; p < 2; p++) begin : g_complete
    assign complete[p] = lane_meta[p].valid && lane_meta[p].color == 2'd2;
  end

  // LINE BUFFER WRITE
  logic        held;
  logic [9:0]  held_x;
  logic [1:0]  held_slot;
  logic [23:0] held_rgb;
  logic        held_last;
  logic        done_next;
  logic [1:0]  done_slot;

  always_ff @(posedge clk) begin
    lb_we     <= 1'b0;
    lb_done   <= 1'b0;
    done_next <= 1'b0;
    if (complete[0]) begin
      lb_we     <= 1'b1;
      lb_x      <= lane_meta[0].x;
      lb_slot   <= lane_meta[0].slot;
      lb_rgb    <= {red[0], green[0], lane_value[0]};
      done_next <= lane_meta[0].last;
      done_slot <= lane_meta[0].slot;
      if (complete[1]) begin
        held      <= 1'b1;
        held_x    <= lane_meta[1].x;
        held_slot <= lane_meta[1].slot;
        held_rgb  <= {red[1], green[1], lane_value[1]};
        held_last <= lane_meta[1].last;
      end
    end else if (held || complete[1]) begin
      lb_we     <= 1'b1;
      lb_x      <= held ? held_x : lane_meta[1].x;
      lb_slot   <= held ? held_slot : lane_meta[1].slot;
      lb_rgb    <= held ? held_rgb : {red[1], green[1], lane_value[1]};
      done_next <= held ? held_last : lane_meta[1].last;
      done_slot <= held ? held_slot : lane_meta[1].slot;
      held      <= 1'b0;
    end
    if (done_next) begin
      lb_done <= 1'b1;
      lb_slot <= done_slot;
      lb_line <= slot_line[done_slot];
    end
    if (rst) begin
      lb_we     <= 1'b0;
      lb_done   <= 1'b0;
      done_next <= 1'b0;
      held      <= 1'b0;
    end
  end

endmodule
