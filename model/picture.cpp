#include "picture.h"

#include <algorithm>
#include <cctype>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <stdexcept>

namespace picture {

namespace {

constexpr int32_t kMin18 = -(1 << 17);
constexpr int32_t kMax18 = (1 << 17) - 1;

[[noreturn]] void fail(const std::string& message) { throw std::runtime_error(message); }

int32_t sign_extend18(uint32_t value) {
  value &= 0x3FFFF;
  return value & 0x20000 ? static_cast<int32_t>(value) - (1 << 18) : static_cast<int32_t>(value);
}

const std::array<int32_t, 257>& table() {
  static const std::array<int32_t, 257> entries = [] {
    std::array<int32_t, 257> result{};
    for (int k = 0; k <= 256; ++k) {
      const int64_t divisor = 256 + k;
      result[k] = static_cast<int32_t>(((int64_t{1} << 25) + divisor) / (2 * divisor));
    }
    return result;
  }();
  return entries;
}

int expand(int value, int bits) { return (value << (8 - bits)) | (value >> (2 * bits - 8)); }

std::vector<std::string> lines_of(const std::string& path) {
  std::ifstream file(path);
  if (!file) fail("cannot open " + path);
  std::vector<std::string> result;
  std::string text;
  while (std::getline(file, text)) result.push_back(text);
  return result;
}

// Parses exactly count integers from a line, in the given base, and nothing else.
std::vector<int64_t> fields(const std::string& text, size_t count, int base,
                            const std::string& where) {
  std::istringstream stream(text);
  std::vector<int64_t> result;
  std::string word;
  while (stream >> word) {
    char* end = nullptr;
    const long long value = std::strtoll(word.c_str(), &end, base);
    if (end == word.c_str() || *end != '\0') fail(where + ": not a number: " + word);
    result.push_back(value);
  }
  if (result.size() != count) fail(where + ": expected " + std::to_string(count) + " fields");
  return result;
}

bool blank(const std::string& text) {
  return text.find_first_not_of(" \t\r") == std::string::npos;
}

}  // namespace

Pose Pose::identity() {
  Pose pose;
  pose.r = {65536, 0, 0, 0, 65536, 0, 0, 0, 65536};
  return pose;
}

// ARITHMETIC STEPS

int64_t floor_shift(int64_t value, int shift) {
  if (value >= 0) return value >> shift;
  return -((-value + (int64_t{1} << shift) - 1) >> shift);
}

int32_t sat18(int64_t value) {
  return static_cast<int32_t>(std::clamp<int64_t>(value, kMin18, kMax18));
}

std::array<int32_t, 3> rotate(const Pose& pose, const Node& node) {
  std::array<int32_t, 3> s{};
  for (int a = 0; a < 3; ++a) {
    const int64_t acc = int64_t{pose.r[3 * a]} * node.dx + int64_t{pose.r[3 * a + 1]} * node.dy +
                        int64_t{pose.r[3 * a + 2]} * node.dz;
    s[a] = sat18(floor_shift(acc + (1 << 15), 16));
  }
  return s;
}

int32_t reciprocal_table(int index) { return table().at(index); }

Reciprocal reciprocal(int32_t s2) {
  Reciprocal result;
  if (s2 < (1 << 14)) return result;
  result.valid = true;
  result.shift = s2 >= (1 << 16) ? 0 : s2 >= (1 << 15) ? 1 : 2;
  const int32_t m = s2 << result.shift;
  const int index = (m >> 8) & 0xFF;
  const int fraction = m & 0xFF;
  const int32_t high = table()[index];
  const int32_t low = table()[index + 1];
  result.rm = high - static_cast<int32_t>(((int64_t{high - low} * fraction) + 128) >> 8);
  return result;
}

int32_t project_component(int32_t s, const Reciprocal& recip) {
  const int down = 16 - recip.shift;
  return sat18(floor_shift(int64_t{s} * recip.rm + (int64_t{1} << (down - 1)), down));
}

Coordinate project(const std::array<int32_t, 3>& s, const Projection& projection) {
  Coordinate result;
  const Reciprocal recip = reciprocal(s[2]);
  if (!recip.valid) return result;
  const int32_t q0 = project_component(s[0], recip);
  const int32_t q1 = project_component(s[1], recip);
  const int64_t focal = projection.focal;
  result.u = sat18(projection.center_x + floor_shift(focal * q0 + (1 << 15), 16));
  result.v = sat18(projection.center_y + floor_shift(focal * q1 + (1 << 15), 16));
  result.valid = true;
  return result;
}

int32_t interpolate_vertical(int32_t top, int32_t bottom, int fy) {
  return static_cast<int32_t>(floor_shift(int64_t{top} * (32 - fy) + int64_t{bottom} * fy, 5));
}

int32_t interpolate_horizontal(int32_t left, int32_t right, int k) {
  return static_cast<int32_t>(floor_shift(32 * int64_t{left} + k * (int64_t{right} - left), 5));
}

SamplePosition sample_position(int32_t u, int32_t v) {
  SamplePosition result;
  const int64_t a = int64_t{u} - 32;
  const int64_t b = int64_t{v} - 32;
  result.x0 = static_cast<int32_t>(floor_shift(a, 6));
  result.y0 = static_cast<int32_t>(floor_shift(b, 6));
  result.fx = static_cast<int>(a - int64_t{result.x0} * 64);
  result.fy = static_cast<int>(b - int64_t{result.y0} * 64);
  return result;
}

int bilinear(int t00, int t10, int t01, int t11, int fx, int fy) {
  const int top = t00 * 64 + (t10 - t00) * fx;
  const int bottom = t01 * 64 + (t11 - t01) * fx;
  return (top * 64 + (bottom - top) * fy + 2048) >> 12;
}

int image_color(int val, int tint) { return (val * tint + 128) >> 8; }
int image_weight(int alpha) { return alpha; }
int overlay_color(int tint) { return (255 * tint + 128) >> 8; }
int overlay_weight(int val, int alpha) { return (val * alpha + 128) >> 8; }

int blend_over(int acc, int col, int k) {
  return static_cast<int>(floor_shift(int64_t{acc} * 256 + int64_t{col - acc} * k + 128, 8));
}

int blend_add(int acc, int col, int k) { return std::min(255, acc + ((col * k + 128) >> 8)); }

bool pair_split(const SamplePosition& even, const SamplePosition& odd) {
  return std::abs(even.x0 - odd.x0) > 2 || std::abs(even.y0 - odd.y0) > 2;
}

// REGISTERS

Registers::Registers() {
  for (auto& layer : tint) layer = {256, 256, 256};
}

// MODEL

Model::Model() : alerts_(kAlertWidth * kAlertHeight, 0) {}

void Model::set_node(int mesh, int index, const Node& node) {
  if (mesh < 0 || mesh >= kEyes * kColors || index < 0 || index >= kNodes)
    fail("mesh node out of range");
  for (const int32_t component : {node.dx, node.dy, node.dz})
    if (component < kMin18 || component > kMax18) fail("mesh node value outside 18 bits");
  meshes_[mesh][index] = node;
}

void Model::write_register(uint32_t address, uint32_t value) {
  if (address <= 0x0006) return;  // ID, CONTROL and read-only status
  if (address == 0x0007) {
    if (value < 1 || value > kHeight) fail("TEST_VLINES outside 1 to 768");
    registers_.test_vlines = value;
    return;
  }
  if (address >= 0x0100 && address < 0x0104) {
    const int layer = static_cast<int>(address - 0x0100);
    registers_.layer_ctrl[layer] = value & (layer == kAlerts ? 0x5 : 0x7);
    return;
  }
  if (address >= 0x0104 && address < 0x0108) {
    registers_.alpha[address - 0x0104] = std::min<uint32_t>(value & 0x1FF, 256);
    return;
  }
  if (address >= 0x0108 && address < 0x010C) {
    for (int c = 0; c < kColors; ++c)
      registers_.tint[address - 0x0108][c] = std::min<uint32_t>((value >> (9 * c)) & 0x1FF, 256);
    return;
  }
  if (address == 0x0110) {
    registers_.projection.focal = value & 0xFFFF;
    return;
  }
  if (address == 0x0111) {
    registers_.projection.center_x = sign_extend18(value);
    return;
  }
  if (address == 0x0112) {
    registers_.projection.center_y = sign_extend18(value);
    return;
  }
  // The pose comes from the schedule, so pose staging and commit are not modelled.
  if (address >= 0x0120 && address <= 0x0129) return;
  if (address >= 0x1000 && address < 0x7000) {
    const int mesh = static_cast<int>((address - 0x1000) >> 12);
    const int node = static_cast<int>((address & 0xFFF) >> 2);
    const int word = static_cast<int>(address & 3);
    if (node >= kNodes || word == 3) return;
    if (word == 0) staged_dx_ = sign_extend18(value);
    if (word == 1) staged_dy_ = sign_extend18(value);
    if (word == 2) set_node(mesh, node, {staged_dx_, staged_dy_, sign_extend18(value)});
    return;
  }
  if (address >= 0x8000 && address < 0x8C00) {
    const uint32_t word = (address - 0x8000) >> 1;
    if ((address & 1) == 0) {
      staged_alert_low_ = value;
      return;
    }
    const uint64_t bits = (uint64_t{value} << 32) | staged_alert_low_;
    for (int t = 0; t < 32; ++t) alerts_[word * 32 + t] = (bits >> (2 * t)) & 3;
    return;
  }
}

void Model::set_scene(const std::vector<uint16_t>& rgb565) {
  if (rgb565.size() != size_t{kWidth} * kHeight) fail("scene size");
  scene_ = rgb565;
}

void Model::set_sensor(const std::vector<uint8_t>& texels) {
  if (texels.size() != size_t{kWidth} * kHeight) fail("sensor size");
  sensor_ = texels;
}

void Model::set_symbology(const std::vector<uint8_t>& texels) {
  if (texels.size() != size_t{kWidth} * kHeight) fail("symbology size");
  symbology_ = texels;
}

void Model::set_alerts(const std::vector<uint8_t>& texels) {
  if (texels.size() != size_t{kAlertWidth} * kAlertHeight) fail("alerts size");
  alerts_ = texels;
}

void Model::load_meshes(const std::string& path) {
  const auto text = lines_of(path);
  if (text.size() != size_t{kEyes} * kColors * kNodes) fail(path + ": expected 4950 lines");
  for (size_t i = 0; i < text.size(); ++i) {
    const auto value = fields(text[i], 3, 10, path + ":" + std::to_string(i + 1));
    for (const int64_t component : value)
      if (component < kMin18 || component > kMax18) fail(path + ": value outside 18 bits");
    set_node(static_cast<int>(i / kNodes), static_cast<int>(i % kNodes),
             {static_cast<int32_t>(value[0]), static_cast<int32_t>(value[1]),
              static_cast<int32_t>(value[2])});
  }
}

void Model::load_registers(const std::string& path) {
  const auto text = lines_of(path);
  for (size_t i = 0; i < text.size(); ++i) {
    if (blank(text[i])) continue;
    const auto value = fields(text[i], 2, 16, path + ":" + std::to_string(i + 1));
    write_register(static_cast<uint32_t>(value[0]), static_cast<uint32_t>(value[1]));
  }
}

void Model::load_scene(const std::string& path) {
  const Image image = read_pnm(path);
  if (image.channels != 3 || image.width != kWidth || image.height != kHeight ||
      image.maxval != 255)
    fail(path + ": scene must be P6 1024 x 768 at maxval 255");
  std::vector<uint16_t> texels(size_t{kWidth} * kHeight);
  for (size_t i = 0; i < texels.size(); ++i) {
    const int red = image.data[3 * i] >> 3;
    const int green = image.data[3 * i + 1] >> 2;
    const int blue = image.data[3 * i + 2] >> 3;
    texels[i] = static_cast<uint16_t>((red << 11) | (green << 5) | blue);
  }
  set_scene(texels);
}

namespace {
std::vector<uint8_t> load_gray(const std::string& path, int width, int height, int maxval) {
  const Image image = read_pnm(path);
  if (image.channels != 1 || image.width != width || image.height != height ||
      image.maxval != maxval)
    fail(path + ": expected P5 " + std::to_string(width) + " x " + std::to_string(height) +
         " at maxval " + std::to_string(maxval));
  for (const uint8_t value : image.data)
    if (value > maxval) fail(path + ": sample above maxval");
  return image.data;
}
}  // namespace

void Model::load_sensor(const std::string& path) { set_sensor(load_gray(path, kWidth, kHeight, 255)); }

void Model::load_symbology(const std::string& path) {
  set_symbology(load_gray(path, kWidth, kHeight, 15));
}

void Model::load_alerts(const std::string& path) {
  set_alerts(load_gray(path, kAlertWidth, kAlertHeight, 3));
}

bool Model::layer_active(int layer, const LineMasks& masks) const {
  if (!((built_ >> layer) & 1) || !registers_.enabled(layer)) return false;
  if ((masks.layer_mask >> layer) & 1) return false;
  const bool rotated = layer != kAlerts && registers_.world(layer);
  return !(rotated && masks.world_masked);
}

int Model::texel(int layer, int color, int32_t x, int32_t y) const {
  const int width = layer == kAlerts ? kAlertWidth : kWidth;
  const int height = layer == kAlerts ? kAlertHeight : kHeight;
  if (x < 0 || y < 0 || x >= width || y >= height) return 0;
  const size_t index = size_t(y) * width + x;
  switch (layer) {
    case kScene: {
      const int value = scene_[index];
      if (color == 0) return expand(value >> 11, 5);
      if (color == 1) return expand((value >> 5) & 0x3F, 6);
      return expand(value & 0x1F, 5);
    }
    case kSensor:
      return sensor_[index];
    case kSymbology:
      return symbology_[index] * 17;
    default:
      return alerts_[index] * 85;
  }
}

Line Model::render_line(int eye, int line, const Pose& pose, const LineMasks& masks,
                        LineTrace* trace) const {
  if (eye < 0 || eye >= kEyes || line < 0 || line >= kHeight) fail("eye or line out of range");

  std::array<bool, kLayers> active{};
  for (int layer = 0; layer < kLayers; ++layer) {
    active[layer] = layer_active(layer, masks);
    const bool loaded = layer == kScene       ? !scene_.empty()
                        : layer == kSensor    ? !sensor_.empty()
                        : layer == kSymbology ? !symbology_.empty()
                                              : true;
    if (active[layer] && !loaded) fail("layer " + std::to_string(layer) + " has no source");
  }

  const int mesh_row = line >> 5;
  const int fy = line & 31;
  const Projection& projection = registers_.projection;
  Line out{};
  int splits = 0;

  for (int color = 0; color < kColors; ++color) {
    const auto& mesh = meshes_[eye * kColors + color];

    // NODE ROWS
    std::array<std::array<NodePair, kMeshColumns>, 2> nodes{};
    for (int half = 0; half < 2; ++half) {
      for (int n = 0; n < kMeshColumns; ++n) {
        const Node& d = mesh[(mesh_row + half) * kMeshColumns + n];
        nodes[half][n].rotated = project(rotate(pose, d), projection);
        nodes[half][n].fixed = project({d.dx, d.dy, d.dz}, projection);
      }
    }

    // VERTICAL INTERPOLATION
    std::array<NodePair, kMeshColumns> row{};
    auto vertical = [fy](const Coordinate& top, const Coordinate& bottom) {
      Coordinate result;
      result.u = interpolate_vertical(top.u, bottom.u, fy);
      result.v = interpolate_vertical(top.v, bottom.v, fy);
      result.valid = top.valid && bottom.valid;
      return result;
    };
    for (int n = 0; n < kMeshColumns; ++n) {
      row[n].rotated = vertical(nodes[0][n].rotated, nodes[1][n].rotated);
      row[n].fixed = vertical(nodes[0][n].fixed, nodes[1][n].fixed);
    }

    // PIXELS
    std::array<std::array<SamplePosition, kStoredLayers>, kWidth> positions{};
    std::array<std::array<bool, kStoredLayers>, kWidth> windowed{};
    for (int x = 0; x < kWidth; ++x) {
      const int n = x >> 5;
      const int k = x & 31;
      auto horizontal = [k](const Coordinate& left, const Coordinate& right) {
        Coordinate result;
        result.u = interpolate_horizontal(left.u, right.u, k);
        result.v = interpolate_horizontal(left.v, right.v, k);
        result.valid = left.valid && right.valid;
        return result;
      };
      PixelTrace pixel;
      pixel.rotated = horizontal(row[n].rotated, row[n + 1].rotated);
      pixel.fixed = horizontal(row[n].fixed, row[n + 1].fixed);
      pixel.alert.u = static_cast<int32_t>(floor_shift(pixel.fixed.u, 2));
      pixel.alert.v = static_cast<int32_t>(floor_shift(pixel.fixed.v, 2));
      pixel.alert.valid = pixel.fixed.valid;

      int acc = 0;
      for (int layer = 0; layer < kLayers; ++layer) {
        if (!active[layer]) continue;
        const Coordinate& coordinate = layer == kAlerts            ? pixel.alert
                                       : registers_.world(layer) ? pixel.rotated
                                                                 : pixel.fixed;
        pixel.sampled[layer] = true;
        const SamplePosition position = sample_position(coordinate.u, coordinate.v);
        pixel.position[layer] = position;
        int val = 0;
        if (coordinate.valid) {
          val = bilinear(texel(layer, color, position.x0, position.y0),
                         texel(layer, color, position.x0 + 1, position.y0),
                         texel(layer, color, position.x0, position.y0 + 1),
                         texel(layer, color, position.x0 + 1, position.y0 + 1), position.fx,
                         position.fy);
          if (layer < kStoredLayers) {
            positions[x][layer] = position;
            windowed[x][layer] = true;
          }
        }
        pixel.val[layer] = val;

        const int tint = static_cast<int>(registers_.tint[layer][color]);
        const int alpha = static_cast<int>(registers_.alpha[layer]);
        const bool image = layer == kScene || layer == kSensor;
        const int col = image ? image_color(val, tint) : overlay_color(tint);
        const int weight = image ? image_weight(alpha) : overlay_weight(val, alpha);
        acc = registers_.add_mode(layer) ? blend_add(acc, col, weight)
                                         : blend_over(acc, col, weight);
      }
      pixel.out = acc;
      if (color == 0) out[x].red = static_cast<uint8_t>(acc);
      if (color == 1) out[x].green = static_cast<uint8_t>(acc);
      if (color == 2) out[x].blue = static_cast<uint8_t>(acc);
      if (trace) trace->pixels[color][x] = pixel;
    }

    // FRAGMENT SPLITS
    for (int x = 0; x < kWidth; x += 2) {
      bool split = false;
      for (int layer = 0; layer < kStoredLayers; ++layer)
        if (windowed[x][layer] && windowed[x + 1][layer] &&
            pair_split(positions[x][layer], positions[x + 1][layer]))
          split = true;
      splits += split;
    }

    if (trace) {
      trace->nodes[color] = nodes;
      trace->row[color] = row;
    }
  }

  if (trace) {
    trace->mesh_row = mesh_row;
    trace->fy = fy;
    trace->splits = splits;
  }
  return out;
}

// CASE FILES

std::map<int, Pose> load_poses(const std::string& path) {
  std::map<int, Pose> poses;
  const auto text = lines_of(path);
  for (size_t i = 0; i < text.size(); ++i) {
    if (blank(text[i])) continue;
    const std::string where = path + ":" + std::to_string(i + 1);
    const auto value = fields(text[i], 10, 10, where);
    Pose pose;
    for (int e = 0; e < 9; ++e) {
      if (value[e + 1] < kMin18 || value[e + 1] > kMax18) fail(where + ": outside 18 bits");
      pose.r[e] = static_cast<int32_t>(value[e + 1]);
    }
    if (!poses.emplace(static_cast<int>(value[0]), pose).second)
      fail(where + ": serial repeated");
  }
  return poses;
}

std::vector<ScheduleEntry> load_schedule(const std::string& path, int lines) {
  std::vector<ScheduleEntry> schedule(lines);
  std::vector<bool> seen(lines, false);
  const auto text = lines_of(path);
  for (size_t i = 0; i < text.size(); ++i) {
    if (blank(text[i])) continue;
    const std::string where = path + ":" + std::to_string(i + 1);
    const auto value = fields(text[i], 4, 10, where);
    const int line = static_cast<int>(value[0]);
    if (line < 0 || line >= kHeight) fail(where + ": line out of range");
    if (value[2] != 0 && value[2] != 1) fail(where + ": world_masked is not 0 or 1");
    if (value[3] < 0 || value[3] > 15) fail(where + ": layer_mask out of range");
    if (line >= lines) continue;
    if (seen[line]) fail(where + ": line repeated");
    seen[line] = true;
    schedule[line] = {line, static_cast<int>(value[1]),
                      {value[2] != 0, static_cast<unsigned>(value[3])}};
  }
  for (int line = 0; line < lines; ++line)
    if (!seen[line]) fail(path + ": no entry for line " + std::to_string(line));
  return schedule;
}

Image read_pnm(const std::string& path) {
  std::ifstream file(path, std::ios::binary);
  if (!file) fail("cannot open " + path);
  auto token = [&]() {
    std::string word;
    char c;
    while (file.get(c)) {
      if (c == '#') {
        std::string rest;
        std::getline(file, rest);
      } else if (!std::isspace(static_cast<unsigned char>(c))) {
        word += c;
        break;
      }
    }
    while (file.get(c) && !std::isspace(static_cast<unsigned char>(c))) word += c;
    return word;
  };
  Image image;
  const std::string magic = token();
  if (magic != "P5" && magic != "P6") fail(path + ": not a binary PGM or PPM");
  image.channels = magic == "P6" ? 3 : 1;
  image.width = std::atoi(token().c_str());
  image.height = std::atoi(token().c_str());
  image.maxval = std::atoi(token().c_str());
  if (image.width <= 0 || image.height <= 0 || image.maxval <= 0 || image.maxval > 255)
    fail(path + ": bad header");
  image.data.resize(size_t(image.width) * image.height * image.channels);
  file.read(reinterpret_cast<char*>(image.data.data()), std::streamsize(image.data.size()));
  if (file.gcount() != std::streamsize(image.data.size())) fail(path + ": short data");
  return image;
}

void write_ppm(const std::string& path, const std::vector<Line>& lines) {
  std::ofstream file(path, std::ios::binary);
  if (!file) fail("cannot write " + path);
  file << "P6\n" << kWidth << " " << lines.size() << "\n255\n";
  for (const Line& line : lines)
    for (const Rgb& pixel : line) {
      const char bytes[3] = {char(pixel.red), char(pixel.green), char(pixel.blue)};
      file.write(bytes, 3);
    }
  if (!file) fail("cannot write " + path);
}

}  // namespace picture
