// Timing constants and fragment payload layout of the warp domain.
package hmd_warp_pkg;

  // LINE TIMING IN CLK_WARP
  localparam int LINE_CLOCKS    = 1861;    // 1344 pixel clocks at 65 MHz, rounded up
  localparam int POSE_AGE_LIMIT = 180000;  // 2 ms at 90 MHz
  localparam int AGE_MARGIN     = 256;     // synchronizer and serializer delays
  localparam int AGE_W          = 18;

  // FRAME SCHEDULE, IN LINES BEFORE THE FIRST ACTIVE LINE
  localparam int LATCH_LEAD = 36;   // line 770
  localparam int START_LEAD = 3;    // line 803
  localparam int SCAN_AHEAD = 3;

  localparam logic [3:0] BUILT_LAYERS = 4'b1111;

  // MESH WORDS
  localparam int MESH_DATA_W = 64;
  localparam int MESH_CODE_W = 72;

  // FRAGMENT SIDE PAYLOAD, PAIR 0 FIXED AND PAIR 1 ROTATED
  // A sample keeps x0 mod 4 and y0 mod 4, the store bank of its top left texel. The window
  // holds the whole quad, so the lane needs nothing of the window origin.
  typedef struct packed {
    logic       valid;
    logic [1:0] bx;
    logic [1:0] by;
    logic [5:0] fx;
    logic [5:0] fy;
  } sample_t;

  // Alert quad as read from the alert window, zero where the fixed pair is invalid.
  typedef struct packed {
    logic [3:0][1:0] texel;      // t11, t01, t10, t00
    logic [5:0]      fx;
    logic [5:0]      fy;
  } alert_t;

  typedef struct packed {
    sample_t [1:0][1:0] sample;  // [pair][pixel]
    alert_t [1:0]       alert;   // [pixel]
    logic [1:0]         color;
    logic [1:0]         present; // pixels carried by this fragment
    logic [8:0]         pair_index;
    logic [1:0]         slot;
  } side_t;

  localparam int SIDE_W = $bits(side_t);

  // Alert sample position of one pixel, from the fixed pair at a quarter scale.
  typedef struct packed {
    logic               ok;
    logic signed [10:0] x0;
    logic signed [10:0] y0;
    logic [5:0]         fx;
    logic [5:0]         fy;
  } alert_pos_t;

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
