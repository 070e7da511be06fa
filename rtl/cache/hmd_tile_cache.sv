// Tile caches of both eyes between the warp and the SDRAM ports, the scene layer built.
module hmd_tile_cache
  import hmd_warp_pkg::SIDE_W;
#(
  parameter int WAYS     = 4,
  parameter int SET_MULT = 0
) (
  input  logic                    clk_warp,
  input  logic                    rst_warp,
  input  logic                    clk_mem,
  input  logic                    rst_mem,

  // FRAME CONTROL (clk_warp)
  input  logic [9:0]              active_lines,     // TEST_VLINES, rows of the source
  input  logic [2:0]              sweep_start,
  output logic [2:0]              sweep_busy,
  input  logic [2:0][1:0]         frame_buffer,

  // WARP PORTS PER EYE (clk_warp)
  input  logic [1:0]              frag_valid,
  output logic [1:0]              frag_ready,
  input  logic [1:0][2:0][11:0]   frag_win_x,
  input  logic [1:0][2:0][11:0]   frag_win_y,
  input  logic [1:0][2:0]         frag_win_en,
  input  logic [1:0][SIDE_W-1:0]  frag_side,
  output logic [1:0]              win_valid,
  input  logic [1:0]              win_ready,
  output logic [1:0][15:0][15:0]  win_scene,
  output logic [1:0][15:0][7:0]   win_sensor,
  output logic [1:0][15:0][3:0]   win_symbol,
  output logic [1:0][2:0]         win_masked,
  output logic [1:0][SIDE_W-1:0]  win_side,

  // SCENE MISSES AND FILLS PER PART (clk_mem)
  output logic [1:0]              miss_valid,
  input  logic [1:0]              miss_ready,
  output logic [1:0][1:0]         miss_buffer,
  output logic [1:0][7:0]         miss_i,
  output logic [1:0][7:0]         miss_j,
  output logic [1:0][10:0]        miss_slot,
  output logic [1:0][1:0]         miss_epoch,
  input  logic [1:0]              fill_valid,
  input  logic [1:0][2:0]         fill_word,
  input  logic [1:0][31:0]        fill_data,
  input  logic [1:0][10:0]        fill_slot,
  input  logic [1:0][1:0]         fill_epoch,
  input  logic [1:0]              fill_last,

  // FAULTS
  output logic                    parity_error,      // clk_warp pulse
  output logic                    ecc_corrected,     // clk_mem pulse
  output logic                    ecc_uncorrectable, // clk_mem pulse
  output logic                    tmr_mismatch_warp,
  output logic                    tmr_mismatch_mem
);

  // SCENE
  logic [1:0][11:0] scene_x, scene_y;
  logic [1:0]       scene_en, scene_masked;

  for (genvar e = 0; e < 2; e++) begin : g_eye
    assign scene_x[e]  = frag_win_x[e][hmd_pkg::LAYER_SCENE];
    assign scene_y[e]  = frag_win_y[e][hmd_pkg::LAYER_SCENE];
    assign scene_en[e] = frag_win_en[e][hmd_pkg::LAYER_SCENE];
    // Sensor and symbology caches are not built, so their samples are always dropped.
    assign win_sensor[e] = '0;
    assign win_symbol[e] = '0;
    assign win_masked[e] = {2'b11, scene_masked[e]};
  end

  hmd_cache_layer #(
    .TEXEL_W(16), .TILE_W(4), .TILE_H(4), .SLOTS(2048), .WAYS(WAYS), .SET_MULT(SET_MULT),
    .SRC_W(hmd_pkg::H_ACTIVE), .SIDE_W(SIDE_W), .QUEUE_LOG2(8)
  ) u_scene (
    .clk_warp, .rst_warp, .clk_mem, .rst_mem,
    .source_lines(active_lines), .sweep_start(sweep_start[hmd_pkg::LAYER_SCENE]),
    .sweep_busy(sweep_busy[hmd_pkg::LAYER_SCENE]), .frame_buffer(frame_buffer[hmd_pkg::LAYER_SCENE]),
    .frag_valid, .frag_ready, .frag_x(scene_x), .frag_y(scene_y), .frag_en(scene_en), .frag_side,
    .win_valid, .win_ready, .win_texel(win_scene), .win_masked(scene_masked), .win_side,
    .miss_valid, .miss_ready, .miss_buffer, .miss_i, .miss_j, .miss_slot, .miss_epoch,
    .fill_valid, .fill_word, .fill_data, .fill_slot, .fill_epoch, .fill_last,
    .parity_error, .ecc_corrected, .ecc_uncorrectable, .tmr_mismatch_warp, .tmr_mismatch_mem
  );

  assign sweep_busy[2:1] = '0;

endmodule
