// Unit testbench of hmd_warp against the bit-exact picture model.
#include <algorithm>
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <fstream>
#include <map>
#include <memory>
#include <random>
#include <string>
#include <vector>

#include "Vhmd_warp.h"
#include "Vhmd_warp___024root.h"
#include "picture.h"
#include "verilated.h"

namespace {

// BIT ACCESS ON VERILATOR PORTS
uint64_t bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; ++i)
    value |= uint64_t((words[(lsb + i) / 32] >> ((lsb + i) % 32)) & 1) << i;
  return value;
}

uint64_t bits(uint64_t word, int lsb, int width) {
  return (word >> lsb) & ((width == 64) ? ~0ull : ((1ull << width) - 1));
}

void put(uint32_t* words, int lsb, int width, uint64_t value) {
  for (int i = 0; i < width; ++i) {
    const uint32_t mask = 1u << ((lsb + i) % 32);
    if ((value >> i) & 1) words[(lsb + i) / 32] |= mask;
    else words[(lsb + i) / 32] &= ~mask;
  }
}

int32_t signed_bits(uint64_t value, int width) {
  return int32_t(int64_t(value << (64 - width)) >> (64 - width));
}

constexpr int kLineClocks = 1861;
constexpr int kBlank = 38;
// side_t of hmd_warp_pkg, low bits first: slot 2, pair 9, present 2, color 2, alert quads
// 2 x 20, samples 4 x 17
constexpr int kSideWidth = 123;
constexpr int kSideWords = 4;
constexpr int kAgeLimit = 180000;

struct Options {
  std::string name = "basic";
  int lines = 40;
  int frames = 3;
  int pose_period = 90000;   // 1 kHz
  int pose_stop = -1;        // frame after which commits stop
  double ready = 0.95;
  int latency_min = 8;
  int latency_max = 60;
  int stall_every = 20000;   // a long cache stall now and then
  int stall_length = 300;
  bool invalid_nodes = false;
  int model_alpha = -1;
  int host_reads = 0;
  bool scrub_race = false;    // host rewrites a node while the scrubber corrects it
  int masked_every = 0;       // every Nth window comes back with some of its stored layers dropped
  int reset_line = -1;        // reset the unit at this line of the second frame
  bool no_ack = false;        // the frame buffer manager never answers
  bool same_buffer = false;   // every latch returns buffer 0       // a wrong model register, to see the check fail
  double zoom = 1.0;          // source texels per display pixel near the center
  double spread = 0.004;      // color separation
  double stretch = 1.0;       // horizontal minification of the mesh near the center
  bool faults = false;
  bool world = true;
  int live_mask = 7;
  int alpha = 256;
  bool add_mode = false;
  int tint_red = 256;
  uint32_t seed = 1;
  int blend = -1;
  int proj_cy = -1;           // PROJ_CY in Q11.6, so a steep mesh still meets the source
  std::string optics;         // folder with meshes.txt and regs.txt of an optics case
  int layer_enable = -1;      // enable bits of the four layers after the settings above
  bool model_alerts = false;  // a wrong reference for the alert layer, to see the check fail
  int warm_shift = 0;         // a wrong reference for the warm-up windows, to see the check fail
  int alert_rewrite = -1;     // scan line of the second frame at which alert rows 16 to 47 change
  bool rewrite_model_only = false;  // the new alert words reach the reference only
  int settings_write = -1;    // scan line of the second frame at which blend settings change
  bool settings_at_once = false;    // the reference takes them at once, to see the check fail             // seed of random layer settings, all four layers on
  unsigned alert_words = 0;   // alert words written before the frames (1536 for the whole layer)
};

struct Fragment {
  std::array<int32_t, 3> wx{}, wy{};
  std::array<bool, 3> en{};
  std::array<uint32_t, kSideWords> side{};
  int buffer = 0;
  uint64_t due = 0;
};

struct Schedule {
  int serial = 0;
  bool stale = false;         // started after a warp reset, before the next commit
  bool world_masked = false;
  unsigned layer_mask = 0;
  int buffer = 0;
  uint64_t start = 0;         // clock of the line start
};

class Bench {
 public:
  explicit Bench(const Options& options)
      : opt_(options), rng_(options.seed), top_(new Vhmd_warp) {
    for (int b = 0; b < 3; ++b) make_frames(b);
    for (int b = 0; b < 3; ++b) {
      models_[b].set_scene(scenes_[b]);
      models_[b].set_sensor(sensors_[b]);
      models_[b].set_symbology(symbols_[b]);
    }
  }

  int run();

 private:
  // CLOCK
  void tick() {
    drive_cache();
    top_->clk = 1;
    top_->eval();
    top_->clk = 0;
    top_->eval();
    ++now_;
    observe();
  }

  // BUS
  void write(uint32_t address, uint32_t value) {
    top_->bus_wr = 1;
    top_->bus_addr = address;
    top_->bus_wdata = value;
    tick();
    top_->bus_wr = 0;
    // Blend and projection registers take effect at the next latch, the rest at once.
    if (address >= 0x0100 && address <= 0x0112) {
      latched_writes_.push_back({address, value});
      return;
    }
    for (auto& m : models_)
      if (address < 0x1000 || address >= 0x7000) m.write_register(address, value);
  }

  // Every unit of the bus answers four clocks after bus_rd.
  uint32_t read(uint32_t address) {
    top_->bus_rd = 1;
    top_->bus_addr = address;
    tick();
    top_->bus_rd = 0;
    for (int i = 0; i < 3; ++i) tick();
    return top_->bus_rdata;
  }

  void make_frames(int buffer);
  void write_alerts();
  void write_layers();
  int window_texel(int layer, int buffer, int x, int y) const;
  void write_meshes();
  void commit_pose();
  uint64_t pose_age(int serial) const;
  void drive_cache();
  void observe();
  void check_line(int eye, int line);
  void check_warm(int eye, const Fragment& f);
  void check_warm_frame();
  void scan_step();
  void check_registers();
  void check_access();
  void inject(int mesh, int node, int bit_a, int bit_b);
  int mesh_errors();

  Options opt_;
  std::mt19937 rng_;
  std::unique_ptr<Vhmd_warp> top_;
  std::array<picture::Model, 3> models_;
  std::array<std::vector<uint16_t>, 3> scenes_;
  std::array<std::vector<uint8_t>, 3> sensors_, symbols_;
  uint64_t now_ = 0;

  // scanout
  int scan_line_ = 0;
  int scan_count_ = 0;
  int frames_done_ = 0;
  bool scan_frame_ = false;

  // frame buffer manager and cache
  bool latch_seen_ = false;
  int latch_wait_ = -1;
  int next_buffer_ = 0;
  std::array<int, 3> sweep_left_{};
  std::array<int, 3> sweeps_{};
  int latches_ = 0, buffer_changes_ = 0, last_buffer_ = -1;
  int reset_frame_ = -1;
  uint64_t mismatch_clocks_ = 0;
  uint64_t host_reads_ = 0, lost_reads_ = 0;
  int race_step_ = 0;
  bool tmr_injected_ = false;
  void reset_in_traffic();
  std::array<std::deque<Fragment>, 2> queue_;
  std::array<bool, 2> ready_{};

  // register writes waiting for the next latch
  std::vector<std::pair<uint32_t, uint32_t>> latched_writes_;
  bool latch_level_ = false;
  int settings_writes_ = 0;

  // warm-up: fragments per eye and line in this frame, pose serial of each warm line
  std::array<std::array<uint64_t, 4>, 2> warm_count_{};
  std::array<int, 4> warm_serial_{};
  std::array<bool, 2> line0_seen_{};
  std::map<std::pair<int, int>, picture::LineTrace> warm_traces_;

  // alert rewrite during scanout: the reference before it, and the clocks it spans
  uint64_t rewrite_start_ = UINT64_MAX, rewrite_end_ = UINT64_MAX;
  uint64_t lines_after_rewrite_ = 0, lines_across_rewrite_ = 0;
  void rewrite_alerts();
  int prev_serial_ = 0;
  uint64_t warm_fragments_ = 0, warm_frames_ = 0;
  uint64_t stall_until_ = 0;

  // poses
  std::map<int, picture::Pose> poses_;
  std::map<int, uint64_t> commit_time_;   // serials without an entry were never committed
  int serial_ = 0;
  int stale_serial_ = -1;     // pose that survived a warp reset with its age saturated
  uint64_t next_commit_ = 0;
  bool pose_stopped_ = false;

  // results
  std::array<std::array<std::array<picture::Rgb, 1024>, 4>, 2> slots_{};
  std::array<std::array<bool, 1024>, 2> done_{};
  std::array<bool, 1024> shown_{};
  std::array<std::array<std::array<std::array<uint8_t, 3>, 1024>, 4>, 2> dropped_{};
  uint64_t windows_out_ = 0, dropped_count_ = 0;
  std::map<int, Schedule> schedule_;
  std::array<uint64_t, 2> lines_checked_{}, pixel_errors_{};
  uint64_t underruns_ = 0, overwrites_ = 0, age_violations_ = 0, masked_lines_ = 0;
  uint64_t splits_seen_ = 0, model_splits_ = 0, fragments_ = 0;
  std::array<uint64_t, 2> alert_waits_{}, alert_reads_{}, line_waits_{}, worst_waits_{};
  std::array<uint64_t, 2> wait_runs_{}, line_reads_{}, worst_reads_{};
  std::array<bool, 2> was_waiting_{};
  std::array<uint64_t, 4> nonzero_{};   // filtered samples above 0 in the checked lines, per layer
  std::array<uint64_t, 4> sampled_{};   // samples of a layer active on its line
  uint64_t wide_pairs_ = 0;
  int failures_ = 0;
  bool debug_ = std::getenv("WARP_DEBUG") != nullptr;
};

// SOURCE FRAMES
// Scene, sensor and symbology differ per buffer, so a wrong latch shows.
void Bench::make_frames(int buffer) {
  auto& scene = scenes_[buffer];
  auto& sensor = sensors_[buffer];
  auto& symbol = symbols_[buffer];
  scene.resize(1024 * 768);
  sensor.resize(1024 * 768);
  symbol.resize(1024 * 768);
  std::mt19937 local(1234 + buffer);
  for (int y = 0; y < 768; ++y)
    for (int x = 0; x < 1024; ++x) {
      const int r = (x / 3 + buffer * 40 + ((x ^ y) & 7)) & 31;
      const int g = (y / 2 + 20 * std::sin(x * 0.05) + buffer * 9) ;
      const int b = ((x + y) / 5 + (local() & 3)) & 31;
      scene[y * 1024 + x] = uint16_t((r << 11) | ((g & 63) << 5) | b);
      const double ring = std::sin(std::hypot(x - 500.0, y - 380.0) * 0.09 + buffer);
      sensor[y * 1024 + x] = uint8_t(std::clamp(128 + 110 * ring + int(local() % 17) - 8, 0.0, 255.0));
      const bool stroke = (x + 3 * buffer) % 37 < 2 || (y + 5 * buffer) % 29 < 2 ||
                          std::abs(x - y - 100 * buffer) < 2;
      symbol[y * 1024 + x] = uint8_t(stroke ? 15 - (local() & 3) : (local() % 23 == 0) * 6);
    }
}

int Bench::window_texel(int layer, int buffer, int x, int y) const {
  if (x < 0 || y < 0 || x >= 1024 || y >= 768) return 0;
  if (layer == 0) return scenes_[buffer][y * 1024 + x];
  if (layer == 1) return sensors_[buffer][y * 1024 + x];
  return symbols_[buffer][y * 1024 + x];
}

// Alert words through the ALERT registers, low half then high half, blocks and edges of all
// four coverage values.
void Bench::write_alerts() {
  for (unsigned w = 0; w < opt_.alert_words; ++w) {
    uint64_t bits = 0;
    for (int t = 0; t < 32; ++t) {
      const int x = int(w % 8) * 32 + t, y = int(w / 8);
      int a = ((x / 7 + y / 5) & 3);
      if ((x % 40) < 3 || (y % 24) < 2) a = 3;
      if (std::hypot(x - 128.0, y - 96.0) < 30) a = 0;
      bits |= uint64_t(a) << (2 * t);
    }
    write(0x8000 + 2 * w, uint32_t(bits));
    write(0x8000 + 2 * w + 1, uint32_t(bits >> 32));
  }
}

// Layer settings drawn from a seed: every layer on, each world bit, mode, alpha and tint.
void Bench::write_layers() {
  std::mt19937 local(opt_.blend);
  const uint32_t weights[] = {0, 1, 64, 128, 200, 255, 256, 300};
  for (int l = 0; l < 4; ++l) {
    uint32_t ctrl = 1 | ((local() & 1) << 1) | ((local() % 3 == 0) << 2);
    if (l == 3) ctrl &= 5;
    if (l < 3 && !opt_.world) ctrl &= 5;
    write(0x0100 + l, ctrl);
    write(0x0104 + l, weights[local() % 8]);
    uint32_t tint = 0;
    for (int c = 0; c < 3; ++c) tint |= (weights[local() % 8] & 0x1FF) << (9 * c);
    write(0x0108 + l, tint);
  }
}

void Bench::write_meshes() {
  if (!opt_.optics.empty()) {
    picture::Model optics;
    optics.load_meshes(opt_.optics + "/meshes.txt");
    for (int mesh = 0; mesh < 6; ++mesh)
      for (int k = 0; k < 825; ++k) {
        const picture::Node& n = optics.node(mesh, k);
        const uint32_t base = 0x1000 + 0x1000 * mesh + 4 * k;
        write(base + 0, uint32_t(n.dx) & 0x3FFFF);
        write(base + 1, uint32_t(n.dy) & 0x3FFFF);
        write(base + 2, uint32_t(n.dz) & 0x3FFFF);
        for (auto& model : models_) model.set_node(mesh, k, n);
      }
    // projection of the optics case; TEST_VLINES belongs to the bench
    std::ifstream regs(opt_.optics + "/regs.txt");
    uint32_t address, value;
    while (regs >> std::hex >> address >> value)
      if (address != 0x0007) write(address, value);
    return;
  }
  for (int e = 0; e < 2; ++e)
    for (int c = 0; c < 3; ++c)
      for (int m = 0; m < 25; ++m)
        for (int n = 0; n < 33; ++n) {
          const double x = (32.0 * n - 512) / 256 * 0.75 + (e ? -0.01 : 0.012);
          const double y = (32.0 * m - 384) / 256 * 0.75 + (e ? 0.004 : -0.003);
          const double scale = (opt_.zoom - 0.15 * (x * x + y * y)) * (1 + opt_.spread * (c - 1));
          // A stretch widens the columns near the center, clamped to the range of a node.
          const double stretched = std::clamp(x * opt_.stretch * scale / opt_.zoom, -1.99, 1.99);
          int32_t dx = int32_t(std::lround(stretched * 65536));
          int32_t dy = int32_t(std::lround(y * scale / opt_.zoom * 65536));
          int32_t dz = int32_t(std::lround(0.75 / opt_.zoom * 65536));
          if (opt_.invalid_nodes && e == 1 && ((m == 0 && n < 3) || (m == 1 && n == 20)))
            dz = 12000;  // below 0.25, so the node is invalid
          const uint32_t base = 0x1000 + 0x1000 * (e * 3 + c) + 4 * (33 * m + n);
          write(base + 0, uint32_t(dx) & 0x3FFFF);
          write(base + 1, uint32_t(dy) & 0x3FFFF);
          write(base + 2, uint32_t(dz) & 0x3FFFF);
          for (auto& model : models_) model.set_node(e * 3 + c, 33 * m + n, {dx, dy, dz});
        }
}

uint64_t Bench::pose_age(int serial) const {
  const auto it = commit_time_.find(serial);
  return it == commit_time_.end() ? UINT64_MAX : now_ - it->second;
}

void Bench::commit_pose() {
  stale_serial_ = -1;
  const double t = now_ / 90.0e6;
  const double yaw = 0.03 * std::sin(2 * M_PI * 1.3 * t) + 0.0004 * serial_;
  const double pitch = 0.01 * std::cos(2 * M_PI * 0.7 * t) - 0.0003 * serial_;
  const double roll = 0.002 * serial_;
  const double cy = std::cos(yaw), sy = std::sin(yaw), cp = std::cos(pitch),
               sp = std::sin(pitch), cr = std::cos(roll), sr = std::sin(roll);
  const double r[9] = {cy * cr + sy * sp * sr, -cy * sr + sy * sp * cr, sy * cp,
                       cp * sr,                cp * cr,                 -sp,
                       -sy * cr + cy * sp * sr, sy * sr + cy * sp * cr, cy * cp};
  picture::Pose pose;
  for (int k = 0; k < 9; ++k) {
    pose.r[k] = int32_t(std::lround(r[k] * 65536));
    write(0x0120 + k, uint32_t(pose.r[k]) & 0x3FFFF);
  }
  write(0x0129, 1);
  serial_ = (serial_ + 1) & 0xFF;
  poses_[serial_] = pose;
  commit_time_[serial_] = now_;
}

// The cache stand-in reads windows from the frame held here, in order, after a random latency.
void Bench::drive_cache() {
  for (int e = 0; e < 2; ++e) {
    std::uniform_real_distribution<double> coin(0, 1);
    ready_[e] = queue_[e].size() < 256 && now_ >= stall_until_ && coin(rng_) < opt_.ready;
    top_->frag_ready = (top_->frag_ready & ~(1u << e)) | (uint32_t(ready_[e]) << e);

    const bool valid = (top_->frag_valid >> e) & 1;
    if (valid && ready_[e]) {
      Fragment f;
      const uint32_t* wx = top_->frag_win_x.data();
      const uint32_t* wy = top_->frag_win_y.data();
      for (int l = 0; l < 3; ++l) {
        f.wx[l] = signed_bits(bits(wx, 36 * e + 12 * l, 12), 12);
        f.wy[l] = signed_bits(bits(wy, 36 * e + 12 * l, 12), 12);
        f.en[l] = (top_->frag_win_en >> (3 * e + l)) & 1;
      }
      for (int w = 0; w < kSideWords; ++w)
        f.side[w] = uint32_t(bits(top_->frag_side.data(), kSideWidth * e + 32 * w,
                                  std::min(32, kSideWidth - 32 * w)));
      f.buffer = top_->frame_buffer & 3;
      // A warm-up fragment only looks up tiles: the cache takes it and returns no window.
      if ((top_->frag_warm >> e) & 1) {
        check_warm(e, f);
        continue;
      }
      if ((f.side[0] & 3) == 0 && ((f.side[0] >> 2) & 511) == 0) line0_seen_[e] = true;
      std::uniform_int_distribution<int> latency(opt_.latency_min, opt_.latency_max);
      f.due = std::max(now_ + latency(rng_), queue_[e].empty() ? 0 : queue_[e].back().due);
      queue_[e].push_back(f);
      ++fragments_;
    }
    bool out = !queue_[e].empty() && queue_[e].front().due <= now_;
    top_->win_valid = (top_->win_valid & ~(1u << e)) | (uint32_t(out) << e);
    top_->win_masked &= ~(7u << (3 * e));
    if (!out) continue;
    const Fragment f = queue_[e].front();
    queue_[e].pop_front();
    if (opt_.masked_every > 0 && ++windows_out_ % opt_.masked_every == 0) {
      const unsigned layers = 1 + (windows_out_ / opt_.masked_every) % 7;
      top_->win_masked |= layers << (3 * e);
      const int slot = f.side[0] & 3, pair = (f.side[0] >> 2) & 511;
      const int present = (f.side[0] >> 11) & 3, color = (f.side[0] >> 13) & 3;
      for (int p = 0; p < 2; ++p)
        if ((present >> p) & 1) dropped_[e][slot][2 * pair + p][color] = uint8_t(layers);
      ++dropped_count_;
    }
    // Bank order: element n = 4 by + bx holds the window texel whose x mod 4 is bx and whose
    // y mod 4 is by.
    uint32_t* scene = top_->win_scene.data();
    uint32_t* sensor = top_->win_sensor.data();
    uint32_t* symbol = top_->win_symbol.data();
    for (int n = 0; n < 16; ++n) {
      const int bx = n % 4, by = n / 4;
      std::array<int, 3> texel{};
      for (int l = 0; l < 3; ++l) {
        const int x = f.wx[l] + ((bx - f.wx[l]) & 3), y = f.wy[l] + ((by - f.wy[l]) & 3);
        if (f.en[l]) texel[l] = window_texel(l, f.buffer, x, y);
      }
      put(scene, 256 * e + 16 * n, 16, texel[0]);
      put(sensor, 128 * e + 8 * n, 8, texel[1]);
      put(symbol, 64 * e + 4 * n, 4, texel[2]);
    }
    for (int w = 0; w < kSideWords; ++w)
      put(top_->win_side.data(), kSideWidth * e + 32 * w, std::min(32, kSideWidth - 32 * w),
          f.side[w]);
  }
  if (opt_.stall_every > 0 && now_ % opt_.stall_every == 0 && now_ > 0)
    stall_until_ = now_ + opt_.stall_length;
}

// A warm-up fragment carries lines 0 to 3 of the coming frame. Its windows must hold the quads
// of its pixels under the pose taken for that line, or the warm-up fetched the wrong tiles.
void Bench::check_warm(int eye, const Fragment& f) {
  const int line = f.side[0] & 3, pair = (f.side[0] >> 2) & 511;
  const int present = (f.side[0] >> 11) & 3, color = (f.side[0] >> 13) & 3;
  ++warm_fragments_;
  ++warm_count_[eye][line];
  if (line0_seen_[eye]) {
    std::printf("FAIL %s: eye %d warm-up fragment of line %d after line 0 started\n",
                opt_.name.c_str(), eye, line);
    ++failures_;
  }
  // While the meshes are written, before the first frame, only the count is kept.
  if (frames_done_ == 0 || !poses_.count(warm_serial_[line])) return;
  auto key = std::make_pair(eye, line);
  auto it = warm_traces_.find(key);
  if (it == warm_traces_.end()) {
    picture::LineMasks masks;
    it = warm_traces_.emplace(key, picture::LineTrace{}).first;
    models_[f.buffer].render_line(eye, line, poses_.at(warm_serial_[line]), masks, &it->second);
  }
  const auto& trace = it->second;
  for (int l = 0; l < 3; ++l) {
    if (!f.en[l]) continue;
    for (int p = 0; p < 2; ++p) {
      if (!((present >> p) & 1)) continue;
      const auto& px = trace.pixels[color][2 * pair + p];
      const bool valid = models_[0].registers().world(l) ? px.rotated.valid : px.fixed.valid;
      picture::SamplePosition pos = px.position[l];
      pos.x0 += opt_.warm_shift;
      if (!valid || pos.x0 < -2048 || pos.y0 < -2048) continue;
      if (pos.x0 < f.wx[l] || pos.x0 > f.wx[l] + 2 || pos.y0 < f.wy[l] || pos.y0 > f.wy[l] + 2) {
        if (failures_ < 8)
          std::printf("FAIL %s: eye %d warm-up line %d pair %d color %d layer %d window %d %d "
                      "misses the quad at %d %d\n", opt_.name.c_str(), eye, line, pair, color, l,
                      f.wx[l], f.wy[l], pos.x0, pos.y0);
        ++failures_;
      }
    }
  }
}

// At each latch: every eye warmed lines 0 to 3 of the frame before, one fragment at least per
// pair and color.
// New words in alert rows 16 to 47, which the short frames' lines sample, while lines are
// computed, written like the first ones.
void Bench::rewrite_alerts() {
  rewrite_start_ = now_;
  for (unsigned w = 128; w < 384; ++w) {
    uint64_t bits = 0;
    for (int t = 0; t < 32; ++t) bits |= uint64_t(((w + t) / 3) & 3) << (2 * t);
    const uint32_t address = 0x8000 + 2 * w;
    if (opt_.rewrite_model_only) {
      for (auto& m : models_) {
        m.write_register(address, uint32_t(bits));
        m.write_register(address + 1, uint32_t(bits >> 32));
      }
    } else {
      write(address, uint32_t(bits));
      write(address + 1, uint32_t(bits >> 32));
    }
  }
  rewrite_end_ = now_;
}

void Bench::check_warm_frame() {
  const int lines = std::min(4, opt_.lines);
  if (frames_done_ > 0 && !opt_.no_ack && reset_frame_ < 0)
    for (int e = 0; e < 2; ++e)
      for (int line = 0; line < lines; ++line)
        if (warm_count_[e][line] < 1536) {
          std::printf("FAIL %s: eye %d warmed line %d with %llu fragments\n", opt_.name.c_str(), e,
                      line, (unsigned long long)warm_count_[e][line]);
          ++failures_;
        }
  if (warm_count_[0][0] > 0) ++warm_frames_;
  warm_count_ = {};
  line0_seen_ = {};
  warm_traces_.clear();
}

void Bench::check_line(int eye, int line) {
  auto it = schedule_.find(line);
  if (it == schedule_.end()) {
    std::printf("FAIL %s: eye %d line %d finished without a schedule entry\n",
                opt_.name.c_str(), eye, line);
    ++failures_;
    return;
  }
  const Schedule& entry = it->second;
  picture::LineMasks masks;
  masks.world_masked = entry.world_masked;
  masks.layer_mask = entry.layer_mask;
  picture::LineTrace trace;
  const picture::Line expected =
      models_[entry.buffer].render_line(eye, line, poses_.at(entry.serial), masks, &trace);
  // A dropped window skips its layers for that pixel and color, as a masked layer would.
  std::map<unsigned, picture::Line> dropped_renders;
  auto dropped_line = [&](unsigned layers) -> const picture::Line& {
    auto it = dropped_renders.find(layers);
    if (it != dropped_renders.end()) return it->second;
    picture::LineMasks more = masks;
    more.layer_mask |= layers;
    return dropped_renders[layers] =
               models_[entry.buffer].render_line(eye, line, poses_.at(entry.serial), more);
  };
  model_splits_ += trace.splits;
  for (int c = 0; c < 3; ++c)
    for (int x = 0; x < 1024; ++x)
      for (int l = 0; l < 4; ++l) {
        nonzero_[l] += trace.pixels[c][x].val[l] != 0;
        sampled_[l] += trace.pixels[c][x].sampled[l];
      }
  // pairs whose alert quads do not fit one 4 x 4 block, served one pixel after the other
  for (int c = 0; c < 3; ++c)
    for (int x = 0; x < 1024; x += 2) {
      const auto& even = trace.pixels[c][x];
      const auto& odd = trace.pixels[c][x + 1];
      if (even.sampled[3] && even.fixed.valid && odd.fixed.valid &&
          (std::abs(even.position[3].x0 - odd.position[3].x0) > 2 ||
           std::abs(even.position[3].y0 - odd.position[3].y0) > 2))
        ++wide_pairs_;
    }
  // A line started before an alert rewrite ended and finished after it began may show old and
  // new words side by side, even within one pixel, so it is not compared. A line started after
  // the rewrite shows the new words.
  const bool across = entry.start < rewrite_end_ && now_ > rewrite_start_;
  if (across) {
    ++lines_across_rewrite_;
    ++lines_checked_[eye];
    dropped_[eye][line & 3] = {};
    return;
  }
  if (entry.start >= rewrite_end_) ++lines_after_rewrite_;
  int errors = 0;
  for (int x = 0; x < 1024; ++x) {
    const auto& got = slots_[eye][line & 3][x];
    picture::Rgb want = expected[x];
    auto& dropped = dropped_[eye][line & 3][x];
    if (dropped[0]) want.red = dropped_line(dropped[0])[x].red;
    if (dropped[1]) want.green = dropped_line(dropped[1])[x].green;
    if (dropped[2]) want.blue = dropped_line(dropped[2])[x].blue;
    dropped = {0, 0, 0};
    if (got.red != want.red || got.green != want.green || got.blue != want.blue) {
      if (errors < 4)
        std::printf("  eye %d line %d x %d: got %02x%02x%02x want %02x%02x%02x\n", eye, line, x,
                    got.red, got.green, got.blue, want.red, want.green, want.blue);

      if (errors < 2 && debug_)
        for (int c = 0; c < 3; ++c) {
          const auto& p = trace.pixels[c][x];
          std::printf("    color %d rotated %d %d %d fixed %d %d %d pos %d %d %d %d val %d out %d\n",
                      c, p.rotated.u, p.rotated.v, p.rotated.valid, p.fixed.u, p.fixed.v,
                      p.fixed.valid, p.position[0].x0, p.position[0].y0, p.position[0].fx,
                      p.position[0].fy, p.val[0], p.out);
        }
      ++errors;
    }
  }
  ++lines_checked_[eye];
  pixel_errors_[eye] += errors;
  if (debug_) {
    int nonzero = 0;
    for (int x = 0; x < 1024; ++x) nonzero += expected[x].red || expected[x].green || expected[x].blue;
    std::printf("  check eye %d line %d: %d nonzero, %d errors\n", eye, line, nonzero, errors);
  }
  if (entry.world_masked) ++masked_lines_;
}

void Bench::observe() {
  if (bool(top_->latch_req) != latch_level_) {
    latch_level_ = top_->latch_req;
    for (const auto& w : latched_writes_)
      for (auto& m : models_) m.write_register(w.first, w.second);
    latched_writes_.clear();
  }
  {
    auto* root = top_->rootp;
    if (root->hmd_warp__DOT__node_start && root->hmd_warp__DOT__node_warm)
      warm_serial_[root->hmd_warp__DOT__node_line & 3] = prev_serial_;
    prev_serial_ = top_->pose_serial;
  }
  // tag sweeps, seen in every clock since a bus read spans several
  for (int l = 0; l < 3; ++l) {
    if ((top_->sweep_start >> l) & 1) {
      sweep_left_[l] = 1000;
      ++sweeps_[l];
    }
    if (sweep_left_[l] > 0) --sweep_left_[l];
  }
  top_->sweep_busy = (sweep_left_[0] > 0) | ((sweep_left_[1] > 0) << 1) |
                     ((sweep_left_[2] > 0) << 2);

  // schedule
  if (top_->sched_valid) {
    Schedule s;
    s.serial = top_->sched_serial;
    s.world_masked = top_->sched_world_masked;
    s.stale = s.serial == stale_serial_;
    s.layer_mask = top_->sched_layer_mask;
    s.buffer = top_->frame_buffer & 3;
    s.start = now_;
    schedule_[top_->sched_line] = s;
    if (frames_done_ > 1 && (s.layer_mask & 1) != unsigned(!(opt_.live_mask & 1) || opt_.no_ack ||
                                                            (s.world_masked && models_[0].registers().world(0)))) {
      std::printf("FAIL %s: line %d scene mask %u with live %d world_masked %d\n",
                  opt_.name.c_str(), int(top_->sched_line), s.layer_mask & 1, opt_.live_mask,
                  s.world_masked);
      ++failures_;
    }
    if (s.world_masked && !s.stale && pose_age(s.serial) < uint64_t(kAgeLimit - 12 * kLineClocks)) {
      std::printf("FAIL %s: line %d masked with a pose only %llu clocks old\n", opt_.name.c_str(),
                  int(top_->sched_line), (unsigned long long)pose_age(s.serial));
      ++failures_;
    }
    if (debug_)
      std::printf("%8llu scan %3d start line %d serial %d mask %d/%x\n", (unsigned long long)now_,
                  scan_line_, top_->sched_line, s.serial, s.world_masked, s.layer_mask);
  }

  // line buffer writes
  for (int e = 0; e < 2; ++e) {
    const int slot = bits(top_->lb_slot, 2 * e, 2);
    if ((top_->lb_we >> e) & 1) {
      const int x = bits(top_->lb_x, 10 * e, 10);
      const uint32_t rgb = bits(top_->lb_rgb, 24 * e, 24);
      slots_[e][slot][x] = {uint8_t(rgb >> 16), uint8_t(rgb >> 8), uint8_t(rgb)};
      if (scan_line_ < opt_.lines && slot == (scan_line_ & 3) && frames_done_ > 0 &&
          frames_done_ != reset_frame_) {
        if (overwrites_ < 3)
          std::printf("  eye %d writes x %d into slot %d while line %d is shown\n", e, x, slot,
                      scan_line_);
        ++overwrites_;
      }
    }
    if ((top_->lb_done >> e) & 1) {
      const int line = bits(top_->lb_line, 10 * e, 10);
      if ((line & 3) != slot) {
        std::printf("FAIL %s: lb_done slot %d for line %d\n", opt_.name.c_str(), slot, line);
        ++failures_;
      }
      done_[e][line] = true;
      if (debug_)
        std::printf("%8llu scan %3d eye %d done line %d\n", (unsigned long long)now_, scan_line_,
                    e, line);
      check_line(e, line);
    }
  }
  if (top_->split_count != splits_seen_) splits_seen_ = top_->split_count;
  {
    auto* root = top_->rootp;
    for (int e = 0; e < 2; ++e) {
      const bool waiting = (top_->alert_wait >> e) & 1;
      alert_waits_[e] += waiting;
      line_waits_[e] += waiting;
      if (waiting && !was_waiting_[e]) ++wait_runs_[e];
      was_waiting_[e] = waiting;
      alert_reads_[e] += (root->hmd_warp__DOT__alert_rd_grant >> e) & 1;
      line_reads_[e] += (root->hmd_warp__DOT__alert_rd_grant >> e) & 1;
    }
  }
  if (top_->tmr_mismatch && !top_->rst) ++mismatch_clocks_;
  lost_reads_ += __builtin_popcount(top_->rootp->hmd_warp__DOT__u_mesh__DOT__pose_lost);
}

void Bench::scan_step() {
  if (++scan_count_ < kLineClocks) return;
  scan_count_ = 0;
  for (int e = 0; e < 2; ++e) {
    worst_waits_[e] = std::max(worst_waits_[e], line_waits_[e]);
    worst_reads_[e] = std::max(worst_reads_[e], line_reads_[e]);
    line_waits_[e] = 0;
    line_reads_[e] = 0;
  }
  const int total = opt_.lines + kBlank;
  const int finished = scan_line_;
  scan_line_ = (scan_line_ + 1) % total;
  if (scan_line_ == 0) {
    scan_frame_ = !scan_frame_;
    ++frames_done_;
  }
  top_->scan_line = scan_line_;
  top_->scan_frame = scan_frame_;

  // pose age of the line just shown
  if (finished < opt_.lines && frames_done_ > 0) {
    auto it = schedule_.find(finished);
    if (it != schedule_.end() && shown_[finished] && !it->second.world_masked && models_[0].registers().world(0) &&
        !(it->second.layer_mask & 1)) {
      const uint64_t age = it->second.stale ? UINT64_MAX : pose_age(it->second.serial);
      if (age >= uint64_t(kAgeLimit)) {
        if (age_violations_ < 4)
          std::printf("  line %d shown with pose %d of age %llu clocks\n", finished,
                      it->second.serial, (unsigned long long)age);
        ++age_violations_;
      }
    }
  }
  // every active line must be complete when its scan starts
  if (scan_line_ < opt_.lines) shown_[scan_line_] = done_[0][scan_line_] && done_[1][scan_line_];
  if (scan_line_ < opt_.lines)
    for (int e = 0; e < 2; ++e) {
      if (!done_[e][scan_line_] && frames_done_ > 0 && frames_done_ != reset_frame_) {
        if (underruns_ < 4) std::printf("  underrun eye %d line %d\n", e, scan_line_);
        ++underruns_;
      }
      done_[e][scan_line_] = false;
    }
}

void Bench::check_registers() {
  struct Reset { uint32_t address, value; };
  const Reset resets[] = {
      {0x0100, 0x3}, {0x0101, 0}, {0x0103, 0}, {0x0104, 256}, {0x0107, 256},
      {0x0108, 0x4020100}, {0x010B, 0x4020100}, {0x0110, 0x4000}, {0x0111, 0x8000},
      {0x0112, 0x6000}, {0x0120, 0x10000}, {0x0121, 0}, {0x0124, 0x10000}, {0x0128, 0x10000},
      {0x0129, 0},
  };
  for (const auto& r : resets) {
    const uint32_t got = read(r.address);
    if (got != r.value) {
      std::printf("FAIL %s: register %04x resets to %08x want %08x\n", opt_.name.c_str(),
                  r.address, got, r.value);
      ++failures_;
    }
  }
}

void Bench::check_access() {
  struct Case { uint32_t address, value, expect; };
  const Case cases[] = {
      {0x0105, 0x1FF, 0x100}, {0x0109, 0xFFFFFFFF, 0x4020100}, {0x0110, 0x12345, 0x2345},
      {0x0112, 0xFFFFFFFF, 0x3FFFF}, {0x0103, 0xFF, 0x5}, {0x0124, 0x3FFFF, 0x3FFFF},
      {0x0106, 0x0FF, 0x0FF},
  };
  for (const auto& c : cases) {
    const uint32_t before = read(c.address);
    write(c.address, c.value);
    const uint32_t got = read(c.address);
    if (got != c.expect) {
      std::printf("FAIL %s: register %04x read %08x want %08x\n", opt_.name.c_str(), c.address,
                  got, c.expect);
      ++failures_;
    }
    write(c.address, before);
  }
  // a mesh word reads back as stored, and an address outside the unit reads 0
  const uint32_t node = 0x1000 + 0x1000 * 4 + 4 * 100;
  const uint32_t checks[][2] = {{node + 0, 0}, {node + 1, 0}, {node + 2, 0}};
  (void)checks;
  const picture::Node& n = models_[0].node(4, 100);
  const uint32_t want[3] = {uint32_t(n.dx) & 0x3FFFF, uint32_t(n.dy) & 0x3FFFF,
                            uint32_t(n.dz) & 0x3FFFF};
  for (int w = 0; w < 3; ++w) {
    const uint32_t got = read(node + w);
    if (got != want[w]) {
      std::printf("FAIL %s: mesh word %04x read %05x want %05x\n", opt_.name.c_str(), node + w,
                  got, want[w]);
      ++failures_;
    }
  }
  for (uint32_t address : {0x0000u, 0x0200u, 0x7000u, 0x0113u, 0x1000u + 4 * 900}) {
    if (read(address) != 0) {
      std::printf("FAIL %s: address %04x is not the unit's but read nonzero\n",
                  opt_.name.c_str(), address);
      ++failures_;
    }
  }
  if (read(0x0129) != uint32_t(serial_)) {
    std::printf("FAIL %s: POSE_SERIAL %u want %d\n", opt_.name.c_str(), read(0x0129), serial_);
    ++failures_;
  }
}

// A reset of the warp domain in mid-frame: the cache stand-in drops its queue like
// the real cache, the settings and the committed pose survive (their reset is the
// board reset), the pose age saturates, and a register is read in the first clock
// after the reset ends.
void Bench::reset_in_traffic() {
  reset_frame_ = frames_done_;
  top_->rst = 1;
  for (int e = 0; e < 2; ++e) queue_[e].clear();
  for (int i = 0; i < 5; ++i) {
    tick();
    for (int e = 0; e < 2; ++e) queue_[e].clear();
  }
  top_->rst = 0;
  // The pose survives with its age saturated: lines started before the reset used it fresh,
  // lines started after it must be masked until the next commit.
  stale_serial_ = serial_;
  const uint32_t first = read(0x0104);
  if (first != 256) {
    std::printf("FAIL %s: ALPHA[0] read %u in the first clock after reset\n", opt_.name.c_str(),
                first);
    ++failures_;
  }
  if (opt_.alpha != 256 || opt_.add_mode || !opt_.world || opt_.tint_red != 256) std::abort();
}

// Flip bits of a stored mesh word behind the SECDED code.
void Bench::inject(int mesh, int node, int bit_a, int bit_b) {
  auto* root = top_->rootp;
  VlWide<3>* word = nullptr;
  switch (mesh) {
    case 0: word = &root->hmd_warp__DOT__u_mesh__DOT__g_store__BRA__0__KET____DOT__u_ram__DOT__g_plain__DOT__mem[node]; break;
    case 4: word = &root->hmd_warp__DOT__u_mesh__DOT__g_store__BRA__4__KET____DOT__u_ram__DOT__g_plain__DOT__mem[node]; break;
    default: std::abort();
  }
  uint32_t* w = word->data();
  w[bit_a / 32] ^= 1u << (bit_a % 32);
  if (bit_b >= 0) w[bit_b / 32] ^= 1u << (bit_b % 32);
}

int Bench::run() {
  top_->clk = 0;
  top_->rst = 1;
  top_->rst_regs = 1;
  top_->active_lines = opt_.lines;
  top_->scan_line = opt_.lines + 5;
  scan_line_ = opt_.lines + 5;
  top_->latch_live = opt_.live_mask;
  for (int i = 0; i < 8; ++i) tick();
  top_->rst = 0;
  top_->rst_regs = 0;
  tick();

  check_registers();
  write_meshes();
  write_alerts();
  if (opt_.blend >= 0) write_layers();
  if (opt_.proj_cy >= 0) write(0x0112, uint32_t(opt_.proj_cy));
  if (opt_.layer_enable >= 0)
    for (int l = 0; l < 4; ++l) {
      uint32_t ctrl = models_[0].registers().layer_ctrl[l];
      for (const auto& w : latched_writes_)
        if (w.first == 0x0100u + l) ctrl = w.second;
      write(0x0100 + l, (ctrl & 6) | ((opt_.layer_enable >> l) & 1));
    }
  if (opt_.model_alerts)
    for (auto& m : models_)
      for (uint32_t w = 0; w < 200; ++w) {
        m.write_register(0x8000 + 2 * w, 0x5555aaaa);
        m.write_register(0x8000 + 2 * w + 1, 0xffff0000);
      }
  if (!opt_.world) write(0x0100, 0x1);
  if (opt_.alpha != 256) write(0x0104, opt_.alpha);
  if (opt_.add_mode) write(0x0100, opt_.world ? 0x7 : 0x5);
  if (opt_.tint_red != 256) write(0x0108, (256 << 18) | (200 << 9) | opt_.tint_red);
  commit_pose();
  check_access();
  if (opt_.model_alpha >= 0)
    for (auto& m : models_) m.write_register(0x0104, opt_.model_alpha);

  const uint64_t limit = uint64_t(opt_.frames + 3) * (opt_.lines + kBlank) * kLineClocks + now_;
  int injected = 0;
  bool latch_req = false;
  while (now_ < limit && frames_done_ < opt_.frames + 2) {
    scan_step();

    if (opt_.pose_stop >= 0 && frames_done_ > opt_.pose_stop + 1) pose_stopped_ = true;
    if (now_ >= next_commit_ && !pose_stopped_) {
      commit_pose();
      next_commit_ = now_ + opt_.pose_period;
    }

    // frame buffer manager: answers a latch after a few clocks with the next buffer
    // The manager answers whenever the request level differs from its answer.
    const bool req = top_->latch_req;
    if (req != latch_req) {
      latch_req = req;
      ++latches_;
      check_warm_frame();
    }
    if (req != bool(top_->latch_ack) && latch_wait_ < 0 && !opt_.no_ack) latch_wait_ = 30;
    if (latch_wait_ > 0 && --latch_wait_ == 0) {
      const int b = next_buffer_;
      if (!opt_.same_buffer) next_buffer_ = (next_buffer_ + 1) % 3;
      if (b != last_buffer_) ++buffer_changes_;
      last_buffer_ = b;
      top_->latch_buffer = b | (b << 2) | (b << 4);
      top_->latch_ack = top_->latch_req;
      latch_wait_ = -1;
    }

    // host reads of mesh words while the pose units read the same stores
    if (opt_.host_reads > 0 && now_ % opt_.host_reads == 0) {
      std::uniform_int_distribution<int> pick(0, 6 * 825 * 3 - 1);
      const int r = pick(rng_);
      const int mesh = r / (825 * 3), node = (r / 3) % 825, word = r % 3;
      const picture::Node& n = models_[0].node(mesh, node);
      const int32_t want = (word == 0 ? n.dx : word == 1 ? n.dy : n.dz) & 0x3FFFF;
      const uint32_t got = read(0x1000 + 0x1000 * mesh + 4 * node + word);
      ++host_reads_;
      if (got != uint32_t(want)) {
        std::printf("FAIL %s: mesh %d node %d word %d read %05x want %05x\n", opt_.name.c_str(),
                    mesh, node, word, got, want);
        ++failures_;
      }
    }
    // A single error in node 665 of mesh 0 (row 20, outside the short frame), then a
    // host rewrite whose store lands on the scrubber's write-back clock.
    if (opt_.scrub_race) {
      const uint32_t scrub = top_->rootp->hmd_warp__DOT__u_mesh__DOT__u_scrub__DOT__copy_a;
      const int state = scrub >> 18, mesh = (scrub >> 10) & 7, node = scrub & 1023;
      if (race_step_ == 0 && frames_done_ == 1) {
        inject(0, 665, 7, -1);
        race_step_ = 1;
      } else if (race_step_ == 1 && state == 2 && mesh == 0 && node == 665) {
        write(0x1000 + 4 * 665 + 0, 0x1234);
        write(0x1000 + 4 * 665 + 1, 0x3fedc);
        write(0x1000 + 4 * 665 + 2, 0x0c000);
        race_step_ = 2;
      } else if (race_step_ == 2 && state == 0 && node == 666) {
        const uint32_t want[3] = {0x1234, 0x3fedc, 0x0c000};
        for (int w = 0; w < 3; ++w)
          if (read(0x1000 + 4 * 665 + w) != want[w]) {
            std::printf("FAIL %s: scrub write-back overwrote the host's word %d\n",
                        opt_.name.c_str(), w);
            ++failures_;
          }
        race_step_ = 3;
      }
    }
    // Blend settings written in mid-frame act from the next latch on.
    if (opt_.settings_write >= 0 && frames_done_ == 2 && scan_line_ == opt_.settings_write &&
        scan_count_ == 200) {
      write(0x0104, 77);
      write(0x0108, (256u << 18) | (128u << 9) | 200u);
      ++settings_writes_;
      if (opt_.settings_at_once) {
        for (const auto& w : latched_writes_)
          for (auto& m : models_) m.write_register(w.first, w.second);
        latched_writes_.clear();
      }
    }
    if (opt_.alert_rewrite >= 0 && frames_done_ == 2 && rewrite_start_ == UINT64_MAX &&
        scan_line_ == opt_.alert_rewrite && scan_count_ == 100)
      rewrite_alerts();
    if (opt_.reset_line >= 0 && frames_done_ == 2 && reset_frame_ < 0 &&
        scan_line_ == opt_.reset_line && scan_count_ == 700)
      reset_in_traffic();
    if (opt_.faults && frames_done_ == 2 && injected == 0 && scan_line_ == 2) {
      inject(0, 40, 5, -1);       // single error in a node that line 0 to 31 reads
      inject(4, 70, 60, -1);      // single error in a check bit
      injected = 1;
    }
    if (opt_.faults && frames_done_ == 2 && injected == 1 && scan_line_ == 5) {
      // one copy of the scene enable, of a committed pose element and of the frame state
      auto* root = top_->rootp;
      root->hmd_warp__DOT__u_regs__DOT__g_setting__BRA__0__KET____DOT__first ^= 1;
      root->hmd_warp__DOT__u_regs__DOT__g_pose__BRA__0__KET____DOT__u_pose__DOT__copy_a ^= 0x8000;
      root->hmd_warp__DOT__u_frame__DOT__u_state__DOT__copy_a ^= 0x3FF0ull;
      injected = 2;
      tmr_injected_ = true;
      top_->eval();
      if (top_->tmr_mismatch) ++mismatch_clocks_;
    }
    tick();
  }

  if (opt_.scrub_race && (race_step_ != 3 || top_->mesh_corrected != 1)) {
    std::printf("FAIL %s: scrub race reached step %d with %d corrections (want 3 and 1)\n",
                opt_.name.c_str(), race_step_, top_->mesh_corrected);
    ++failures_;
  }

  // Hold the scan and let every started line finish, so the split counts compare.
  for (int i = 0; i < 4 * kLineClocks; ++i) tick();

  // RESULTS
  if (opt_.faults) {
    const int corrected = top_->mesh_corrected;
    if (corrected != 2 || top_->fault) {
      std::printf("FAIL %s: corrected %d (want 2), fault %d (want 0)\n", opt_.name.c_str(),
                  corrected, top_->fault);
      ++failures_;
    }
    inject(4, 500, 3, 9);
    for (int i = 0; i < 200000 && !top_->fault; ++i) tick();
    if (!top_->fault || top_->mesh_uncorrectable != 1) {
      std::printf("FAIL %s: double error gave fault %d count %d\n", opt_.name.c_str(),
                  top_->fault, top_->mesh_uncorrectable);
      ++failures_;
    }
  }

  // one sweep per layer whenever the latched buffer changes
  for (int l = 0; l < 3; ++l)
    if (sweeps_[l] != buffer_changes_) {
      std::printf("FAIL %s: layer %d swept %d times for %d buffer changes\n", opt_.name.c_str(),
                  l, sweeps_[l], buffer_changes_);
      ++failures_;
    }
  if (opt_.no_ack ? latches_ != 1 : latches_ < opt_.frames) {
    std::printf("FAIL %s: %d latch requests in %d frames\n", opt_.name.c_str(), latches_,
                opt_.frames);
    ++failures_;
  }

  // Alert port load and waits per line computed, the figures doc/specification.rst states.
  std::printf("%s: alert reads per line %.1f and %.1f, alert wait clocks per line %.2f and %.2f "
              "(worst scan line %llu and %llu, %llu and %llu waits), most reads in a scan line "
              "%llu and %llu\n",
              opt_.name.c_str(), double(alert_reads_[0]) / std::max<uint64_t>(1, lines_checked_[0]),
              double(alert_reads_[1]) / std::max<uint64_t>(1, lines_checked_[1]),
              double(alert_waits_[0]) / std::max<uint64_t>(1, lines_checked_[0]),
              double(alert_waits_[1]) / std::max<uint64_t>(1, lines_checked_[1]),
              (unsigned long long)worst_waits_[0], (unsigned long long)worst_waits_[1],
              (unsigned long long)wait_runs_[0], (unsigned long long)wait_runs_[1],
              (unsigned long long)worst_reads_[0], (unsigned long long)worst_reads_[1]);
  std::printf("%s: warm-up fragments %llu in %llu frames, wide alert pairs %llu\n",
              opt_.name.c_str(), (unsigned long long)warm_fragments_,
              (unsigned long long)warm_frames_, (unsigned long long)wide_pairs_);
  if (opt_.stretch > 4 && wide_pairs_ == 0) {
    std::printf("FAIL %s: the stretched mesh gave no wide alert pair\n", opt_.name.c_str());
    ++failures_;
  }
  if (opt_.settings_write >= 0 && settings_writes_ != 1) ++failures_;
  if (opt_.alert_rewrite >= 0) {
    std::printf("%s: alert rewrite in clocks %llu to %llu, %llu lines across it, %llu after it\n",
                opt_.name.c_str(), (unsigned long long)rewrite_start_,
                (unsigned long long)rewrite_end_, (unsigned long long)lines_across_rewrite_,
                (unsigned long long)lines_after_rewrite_);
    if (lines_after_rewrite_ == 0 || lines_across_rewrite_ == 0) ++failures_;
  }
  // Every enabled layer with content must reach the picture, or the case checks nothing of it.
  std::printf("%s: nonzero samples scene %llu sensor %llu symbology %llu alerts %llu\n",
              opt_.name.c_str(), (unsigned long long)nonzero_[0], (unsigned long long)nonzero_[1],
              (unsigned long long)nonzero_[2], (unsigned long long)nonzero_[3]);
  for (int l = 0; l < 4; ++l) {
    const bool content = l < 3 || opt_.alert_words > 0;
    if (sampled_[l] > 0 && content && nonzero_[l] == 0) {
      std::printf("FAIL %s: layer %d is enabled but never sampled above 0\n", opt_.name.c_str(), l);
      ++failures_;
    }
  }
  const uint64_t errors = pixel_errors_[0] + pixel_errors_[1];
  const uint64_t expect_lines = uint64_t(opt_.frames) * opt_.lines;
  std::printf("%s: lines checked %llu/%llu and %llu/%llu, pixel errors %llu, underruns %llu, "
              "overwrites %llu, age violations %llu, world-masked lines %llu, splits %llu "
              "(model %llu), fragments %llu\n",
              opt_.name.c_str(), (unsigned long long)lines_checked_[0],
              (unsigned long long)expect_lines, (unsigned long long)lines_checked_[1],
              (unsigned long long)expect_lines, (unsigned long long)errors,
              (unsigned long long)underruns_, (unsigned long long)overwrites_,
              (unsigned long long)age_violations_, (unsigned long long)masked_lines_,
              (unsigned long long)splits_seen_, (unsigned long long)model_splits_,
              (unsigned long long)fragments_);
  if (errors) ++failures_;
  // A triplicated copy is outvoted in the clock of the upset. The duplicated scene enable is
  // rewritten by its repair, which reads in the next clock and writes in the one after.
  if (mismatch_clocks_ != (tmr_injected_ ? 3u : 0u)) {
    std::printf("FAIL %s: triplicated copies disagreed on %llu clocks\n", opt_.name.c_str(),
                (unsigned long long)mismatch_clocks_);
    ++failures_;
  }
  if (underruns_ || overwrites_ || age_violations_) ++failures_;
  if (lines_checked_[0] < expect_lines || lines_checked_[1] < expect_lines) ++failures_;
  if (splits_seen_ != model_splits_) ++failures_;
  if (opt_.pose_stop >= 0 && masked_lines_ == 0) {
    std::printf("FAIL %s: commits stopped but no line was world-masked\n", opt_.name.c_str());
    ++failures_;
  }
  if (opt_.host_reads > 0) {
    std::printf("%s: %llu host mesh reads during frames, %llu pose reads offered again\n",
                opt_.name.c_str(), (unsigned long long)host_reads_,
                (unsigned long long)lost_reads_);
    if (lost_reads_ == 0) ++failures_;
  }
  std::printf("%s: %s\n", opt_.name.c_str(), failures_ ? "FAILED" : "passed");
  return failures_ ? 1 : 0;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  Options opt;
  for (int i = 1; i < argc; ++i) {
    const std::string arg = argv[i];
    auto next = [&]() { return std::string(i + 1 < argc ? argv[++i] : ""); };
    if (arg == "--name") opt.name = next();
    else if (arg == "--lines") opt.lines = std::stoi(next());
    else if (arg == "--frames") opt.frames = std::stoi(next());
    else if (arg == "--pose-stop") opt.pose_stop = std::stoi(next());
    else if (arg == "--ready") opt.ready = std::stod(next());
    else if (arg == "--latency") opt.latency_max = std::stoi(next());
    else if (arg == "--masked-every") opt.masked_every = std::stoi(next());
    else if (arg == "--scrub-race") opt.scrub_race = true;
    else if (arg == "--host-reads") opt.host_reads = std::stoi(next());
    else if (arg == "--reset-line") opt.reset_line = std::stoi(next());
    else if (arg == "--no-ack") opt.no_ack = true;
    else if (arg == "--same-buffer") opt.same_buffer = true;
    else if (arg == "--stall-every") opt.stall_every = std::stoi(next());
    else if (arg == "--invalid") opt.invalid_nodes = true;
    else if (arg == "--model-alpha") opt.model_alpha = std::stoi(next());
    else if (arg == "--zoom") opt.zoom = std::stod(next());
    else if (arg == "--spread") opt.spread = std::stod(next());
    else if (arg == "--stretch") opt.stretch = std::stod(next());
    else if (arg == "--faults") opt.faults = true;
    else if (arg == "--fixed") opt.world = false;
    else if (arg == "--live") opt.live_mask = std::stoi(next());
    else if (arg == "--alpha") opt.alpha = std::stoi(next());
    else if (arg == "--add") opt.add_mode = true;
    else if (arg == "--tint") opt.tint_red = std::stoi(next());
    else if (arg == "--seed") opt.seed = std::stoul(next());
    else if (arg == "--blend") opt.blend = std::stoi(next());
    else if (arg == "--proj-cy") opt.proj_cy = std::stoi(next());
    else if (arg == "--optics") opt.optics = next();
    else if (arg == "--layers") opt.layer_enable = std::stoi(next());
    else if (arg == "--model-alerts") opt.model_alerts = true;
    else if (arg == "--warm-shift") opt.warm_shift = std::stoi(next());
    else if (arg == "--alert-rewrite") opt.alert_rewrite = std::stoi(next());
    else if (arg == "--rewrite-model-only") opt.rewrite_model_only = true;
    else if (arg == "--settings-write") opt.settings_write = std::stoi(next());
    else if (arg == "--settings-at-once") opt.settings_at_once = true;
    else if (arg == "--alerts") opt.alert_words = unsigned(std::stoi(next()));
    else if (arg.rfind("+", 0) == 0) continue;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  Bench bench(opt);
  return bench.run();
}
