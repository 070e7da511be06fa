// Timing constants and fragment payload layout of the warp domain.
package hmd_warp_pkg;

  // LINE TIMING IN CLK_WARP
  localparam int LINE_CLOCKS    = 1861;    // 1344 pixel clocks at 65 MHz, rounded up
  localparam int POSE_AGE_LIMIT = 180000;  // 2 ms at 90 MHz
  localparam int AGE_MARGIN     = 256;     // synchronizer and serializer delays
  localparam int AGE_W          = 18;

  // FRAME SCHEDULE, IN LINES BEFORE THE FIRST ACTIVE LINE
  localparam int LATCH_LEAD = 10;
  localparam int START_LEAD = 6;
  localparam int SCAN_AHEAD = 3;

  // Sensor, symbology and alerts have no filter yet, so they are skipped in the blend.
  localparam logic [3:0] BUILT_LAYERS = 4'b0001;

  // MESH WORDS
  localparam int MESH_DATA_W = 64;
  localparam int MESH_CODE_W = 72;

  // FRAGMENT SIDE PAYLOAD, PAIR 0 FIXED AND PAIR 1 ROTATED
  typedef struct packed {
    logic       valid;
    logic [1:0] ox;
    logic [1:0] oy;
    logic [5:0] fx;
    logic [5:0] fy;
  } sample_t;

  typedef struct packed {
    sample_t [1:0][1:0] sample;  // [pair][pixel]
    logic [1:0]         color;
    logic [1:0]         present; // pixels carried by this fragment
    logic [8:0]         pair_index;
    logic [1:0]         slot;
  } side_t;

  localparam int SIDE_W = $bits(side_t);

  // Per-line state that both eyes take from the line table.
  typedef struct packed {
    logic [7:0] serial;
    logic       world_masked;
    logic [3:0] layer_mask;   // layer masked on the line
    logic [3:0] active;       // enabled, built and not masked
    logic [2:0] world;        // stored layer samples the rotated pair
  } line_info_t;

  // SATURATION
  function automatic logic signed [17:0] sat18(input logic signed [47:0] value);
    if (value > 48'sd131071) return 18'sd131071;
    if (value < -48'sd131072) return -18'sd131072;
    return value[17:0];
  endfunction

endpackage
