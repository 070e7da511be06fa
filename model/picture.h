#pragma once

#include <array>
#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace picture {

constexpr int kWidth = 1024;
constexpr int kHeight = 768;
constexpr int kMeshColumns = 33;
constexpr int kMeshRows = 25;
constexpr int kNodes = kMeshColumns * kMeshRows;
constexpr int kEyes = 2;
constexpr int kColors = 3;
constexpr int kLayers = 4;
constexpr int kStoredLayers = 3;
constexpr int kAlertWidth = 256;
constexpr int kAlertHeight = 192;

enum Layer { kScene = 0, kSensor = 1, kSymbology = 2, kAlerts = 3 };

struct Node {
  int32_t dx = 0, dy = 0, dz = 0;  // Q2.16
};

struct Pose {
  std::array<int32_t, 9> r{};  // Q2.16, row-major
  static Pose identity();
};

struct LineMasks {
  bool world_masked = false;
  unsigned layer_mask = 0;  // bit L set when layer L is masked
};

struct Rgb {
  uint8_t red = 0, green = 0, blue = 0;
};

using Line = std::array<Rgb, kWidth>;

// ARITHMETIC STEPS

int64_t floor_shift(int64_t value, int shift);
int32_t sat18(int64_t value);

std::array<int32_t, 3> rotate(const Pose& pose, const Node& node);

struct Reciprocal {
  bool valid = false;
  int shift = 0;    // sh
  int32_t rm = 0;   // reciprocal of (s[2] << sh) / 2^16, Q0.16
};
int32_t reciprocal_table(int index);
Reciprocal reciprocal(int32_t s2);

struct Coordinate {
  int32_t u = 0, v = 0;  // Q11.6
  bool valid = false;
};

struct Projection {
  uint32_t focal = 0x4000;     // PROJ_F, Q10.6
  int32_t center_x = 512 * 64;  // PROJ_CX, Q11.6
  int32_t center_y = 384 * 64;  // PROJ_CY, Q11.6
};

int32_t project_component(int32_t s, const Reciprocal& recip);
Coordinate project(const std::array<int32_t, 3>& s, const Projection& projection);

int32_t interpolate_vertical(int32_t top, int32_t bottom, int fy);
int32_t interpolate_horizontal(int32_t left, int32_t right, int k);

struct SamplePosition {
  int32_t x0 = 0, y0 = 0;
  int fx = 0, fy = 0;
};
SamplePosition sample_position(int32_t u, int32_t v);
int bilinear(int t00, int t10, int t01, int t11, int fx, int fy);

int image_color(int val, int tint);
int image_weight(int alpha);
int overlay_color(int tint);
int overlay_weight(int val, int alpha);
int blend_over(int acc, int col, int k);
int blend_add(int acc, int col, int k);

bool pair_split(const SamplePosition& even, const SamplePosition& odd);

// REGISTERS

struct Registers {
  std::array<uint32_t, kLayers> layer_ctrl{0x3, 0, 0, 0};
  std::array<uint32_t, kLayers> alpha{256, 256, 256, 256};
  std::array<std::array<uint32_t, kColors>, kLayers> tint{};
  Projection projection;
  uint32_t test_vlines = kHeight;

  Registers();
  bool enabled(int layer) const { return layer_ctrl[layer] & 1; }
  bool world(int layer) const { return layer_ctrl[layer] & 2; }
  bool add_mode(int layer) const { return layer_ctrl[layer] & 4; }
};

// LINE TRACE

struct NodePair {
  Coordinate rotated, fixed;
};

struct PixelTrace {
  Coordinate rotated, fixed, alert;
  std::array<bool, kLayers> sampled{};        // layer active on the line
  std::array<SamplePosition, kLayers> position{};
  std::array<int, kLayers> val{};             // filter result, 0 when invalid
  int out = 0;
};

struct LineTrace {
  int mesh_row = 0, fy = 0;
  // [color][0 top, 1 bottom][node column]
  std::array<std::array<std::array<NodePair, kMeshColumns>, 2>, kColors> nodes{};
  // [color][node column], after vertical interpolation
  std::array<std::array<NodePair, kMeshColumns>, kColors> row{};
  // [color][pixel]
  std::array<std::array<PixelTrace, kWidth>, kColors> pixels{};
  int splits = 0;
};

// MODEL

class Model {
 public:
  Model();

  void set_node(int mesh, int index, const Node& node);
  const Node& node(int mesh, int index) const { return meshes_[mesh][index]; }
  void write_register(uint32_t address, uint32_t value);
  const Registers& registers() const { return registers_; }
  void set_built(unsigned layer_mask) { built_ = layer_mask; }

  void set_scene(const std::vector<uint16_t>& rgb565);
  void set_sensor(const std::vector<uint8_t>& texels);
  void set_symbology(const std::vector<uint8_t>& texels);
  void set_alerts(const std::vector<uint8_t>& texels);

  void load_meshes(const std::string& path);
  void load_registers(const std::string& path);
  void load_scene(const std::string& path);
  void load_sensor(const std::string& path);
  void load_symbology(const std::string& path);
  void load_alerts(const std::string& path);

  bool layer_active(int layer, const LineMasks& masks) const;
  int texel(int layer, int color, int32_t x, int32_t y) const;

  Line render_line(int eye, int line, const Pose& pose, const LineMasks& masks,
                   LineTrace* trace = nullptr) const;

 private:
  std::array<std::array<Node, kNodes>, kEyes * kColors> meshes_{};
  Registers registers_;
  unsigned built_ = 0xF;
  std::vector<uint16_t> scene_;
  std::vector<uint8_t> sensor_, symbology_, alerts_;
  int32_t staged_dx_ = 0, staged_dy_ = 0;
  uint32_t staged_alert_low_ = 0;
};

// CASE FILES

struct ScheduleEntry {
  int line = 0;
  int pose_serial = 0;
  LineMasks masks;
};

std::map<int, Pose> load_poses(const std::string& path);
std::vector<ScheduleEntry> load_schedule(const std::string& path, int lines);

struct Image {
  int width = 0, height = 0, maxval = 0, channels = 0;
  std::vector<uint8_t> data;
};
Image read_pnm(const std::string& path);
void write_ppm(const std::string& path, const std::vector<Line>& lines);

}  // namespace picture
