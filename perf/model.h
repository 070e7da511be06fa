#pragma once

#include <array>
#include <cstdint>
#include <string>
#include <vector>

namespace perf {

// TIME BASE
// One unit is 1/4680 us, so every clock of the model has an integer period.
constexpr int64_t kWarpPeriod = 52;  // 90 MHz
constexpr int64_t kMemPeriod = 39;   // 120 MHz
constexpr int64_t kPixPeriod = 72;   // 65 MHz
constexpr int64_t kUnitsPerUs = 4680;

// VIDEO TIMING
constexpr int kLineClocks = 1344;
constexpr int kActiveLines = 768;
constexpr int kFrameLines = 806;
constexpr int kWidth = 1024;
constexpr int64_t kLineUnits = kLineClocks * kPixPeriod;
constexpr int64_t kFrameUnits = kFrameLines * kLineUnits;

// LAYERS
constexpr int kLayers = 3;
constexpr int kParts = 2;
constexpr int kEyes = 2;
constexpr int kTileW[kLayers] = {4, 8, 8};
constexpr int kTileH[kLayers] = {4, 4, 8};
constexpr int kTileCols[kLayers] = {256, 128, 128};
constexpr int kTileRows[kLayers] = {193, 193, 97};
constexpr int kRowBase[kLayers] = {0, 600, 1200};
constexpr const char* kLayerName[kLayers] = {"scene", "sensor", "symbology"};

struct SdramTiming {
  int cl = 3;
  int burst = 8;
  int rcd = 3;   // 18 ns
  int rp = 3;    // 18 ns
  int ras = 6;   // 42 ns
  int rc = 8;    // 60 ns
  int rrd = 2;   // 12 ns
  int wr = 2;    // 2 clocks
  int rfc = 8;   // 66 ns
  int refi = 1875;  // 64 ms / 4096 rows
  int turnaround = 1;  // idle clock between read data and write data
};

constexpr int kFillClocks[kLayers] = {1, 2, 4};  // store write clocks of one tile

struct Config {
  std::string case_dir;
  int rows[kLayers] = {8, 8, 4};     // band rows R of each tile column
  int copies[kLayers] = {1, 1, 1};   // 1 one store read by both eyes, 2 one per eye
  bool bypass = true;
  int tag_delay = 4;                 // clk_warp clocks from a tag write to its read
  int miss_clocks = 0;               // engine clocks of a miss on an empty slot
  int check_clocks = 0;              // engine clocks of a conflict miss
  int fill_cross = 3;                // clk_warp clocks through the fill FIFO
  int queue_depth = 256;
  int fifo_depth = 64;
  int lead = 3;
  int frames = 2;
  int first_line = 0;
  int last_line = kActiveLines - 1;
  int warm_lines = 4;
  int latch_lead_lines = 36;  // latch at line 770 of the previous frame
  int urgent_lines = 1;
  int tag_latency = 3;
  int datapath_latency = 16;
  int fill_delay = 0;  // clk_mem clocks added to every fill, for margin runs
  double input_phase[kLayers] = {0.31, 0.57, 0.83};
  double roll = 0;
  SdramTiming sdram;
  std::string report_path;
  std::string trace_path;
};

// GEOMETRY
struct Node {
  int32_t d[3];
};

struct Pose {
  int serial = 0;
  int32_t r[3][3] = {{65536, 0, 0}, {0, 65536, 0}, {0, 0, 65536}};
};

struct Case {
  std::vector<Node> mesh[6];
  std::vector<Pose> poses;
  int32_t proj_f = 256 * 64;
  int32_t proj_c[2] = {512 * 64, 384 * 64};
  std::vector<int> schedule;  // pose index of every output line, empty when the case has none
  bool enabled[kLayers] = {true, false, false};
  bool world[kLayers] = {true, false, false};
};

bool load_case(const std::string& dir, Case& out, std::string& error);

struct TileRef {
  int16_t i, j;
};

struct FragGeom {
  uint8_t count[kLayers];
  TileRef tile[kLayers][4];
};

struct LineGeom {
  std::vector<FragGeom> frags;
  int splits = 0;
};

// Fragments of one output line of one eye, in issue order.
void line_fragments(const Case& c, int eye, const Pose& pose, int y, LineGeom& out);

inline int tile_key(int buffer, int i, int j) { return (buffer << 16) | (j << 8) | i; }

}  // namespace perf
