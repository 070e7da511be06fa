// Unit testbench of hmd_warp against the bit-exact picture model.
#include <array>
#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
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
constexpr int kSideWidth = 83;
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
  int masked_every = 0;       // every Nth window comes back with its scene samples dropped         // clocks between mesh reads of the host during frames
  int reset_line = -1;        // reset the unit at this line of the second frame
  bool no_ack = false;        // the frame buffer manager never answers
  bool same_buffer = false;   // every latch returns buffer 0       // a wrong model register, to see the check fail
  double zoom = 1.0;          // source texels per display pixel near the center
  double spread = 0.004;      // color separation
  bool faults = false;
  bool world = true;
  int live_mask = 7;
  int alpha = 256;
  bool add_mode = false;
  int tint_red = 256;
  uint32_t seed = 1;
};

struct Fragment {
  std::array<int32_t, 3> wx{}, wy{};
  std::array<bool, 3> en{};
  std::array<uint32_t, 3> side{};
  int buffer = 0;
  uint64_t due = 0;
};

struct Schedule {
  int serial = 0;
  bool stale = false;         // started after a warp reset, before the next commit
  bool world_masked = false;
  unsigned layer_mask = 0;
  int buffer = 0;
};

class Bench {
 public:
  explicit Bench(const Options& options)
      : opt_(options), rng_(options.seed), top_(new Vhmd_warp) {
    for (int b = 0; b < 3; ++b) make_scene(b);
    for (auto& m : models_) m.set_built(0x1);
    for (int b = 0; b < 3; ++b) models_[b].set_scene(scenes_[b]);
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
    for (auto& m : models_)
      if (address < 0x1000 || address >= 0x7000) m.write_register(address, value);
  }

  uint32_t read(uint32_t address) {
    top_->bus_rd = 1;
    top_->bus_addr = address;
    tick();
    top_->bus_rd = 0;
    tick();
    return top_->bus_rdata;
  }

  void make_scene(int buffer);
  void write_meshes();
  void commit_pose();
  uint64_t pose_age(int serial) const;
  void drive_cache();
  void observe();
  void check_line(int eye, int line);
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
  std::array<std::array<std::array<std::array<bool, 3>, 1024>, 4>, 2> dropped_{};
  uint64_t windows_out_ = 0, dropped_count_ = 0;
  std::map<int, Schedule> schedule_;
  std::array<uint64_t, 2> lines_checked_{}, pixel_errors_{};
  uint64_t underruns_ = 0, overwrites_ = 0, age_violations_ = 0, masked_lines_ = 0;
  uint64_t splits_seen_ = 0, model_splits_ = 0, fragments_ = 0;
  int failures_ = 0;
  bool debug_ = std::getenv("WARP_DEBUG") != nullptr;
};

void Bench::make_scene(int buffer) {
  auto& scene = scenes_[buffer];
  scene.resize(1024 * 768);
  std::mt19937 local(1234 + buffer);
  for (int y = 0; y < 768; ++y)
    for (int x = 0; x < 1024; ++x) {
      const int r = (x / 3 + buffer * 40 + ((x ^ y) & 7)) & 31;
      const int g = (y / 2 + 20 * std::sin(x * 0.05) + buffer * 9) ;
      const int b = ((x + y) / 5 + (local() & 3)) & 31;
      scene[y * 1024 + x] = uint16_t((r << 11) | ((g & 63) << 5) | b);
    }
}

void Bench::write_meshes() {
  for (int e = 0; e < 2; ++e)
    for (int c = 0; c < 3; ++c)
      for (int m = 0; m < 25; ++m)
        for (int n = 0; n < 33; ++n) {
          const double x = (32.0 * n - 512) / 256 * 0.75 + (e ? -0.01 : 0.012);
          const double y = (32.0 * m - 384) / 256 * 0.75 + (e ? 0.004 : -0.003);
          const double scale = (opt_.zoom - 0.15 * (x * x + y * y)) * (1 + opt_.spread * (c - 1));
          int32_t dx = int32_t(std::lround(x * scale / opt_.zoom * 65536));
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
      for (int w = 0; w < 3; ++w)
        f.side[w] = uint32_t(bits(top_->frag_side.data(), kSideWidth * e + 32 * w,
                                  std::min(32, kSideWidth - 32 * w)));
      f.buffer = top_->frame_buffer & 3;
      if (debug_) {
        const uint32_t* side = top_->frag_side.data();
        const int pair = bits(side, kSideWidth * e + 2, 9);
        const int color = bits(side, kSideWidth * e + 13, 2);
        if (e == 1 && pair == 0 && color == 0)
          std::printf("%8llu frag eye %d pair %d slot %d win %d %d en %d side %05llx %05llx %05llx %05llx\n",
                      (unsigned long long)now_, e, pair, int(bits(side, kSideWidth * e, 2)), f.wx[0], f.wy[0],
                      f.en[0], (unsigned long long)bits(side, kSideWidth * e + 15, 17),
                      (unsigned long long)bits(side, kSideWidth * e + 32, 17),
                      (unsigned long long)bits(side, kSideWidth * e + 49, 17),
                      (unsigned long long)bits(side, kSideWidth * e + 66, 17));
      }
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
      top_->win_masked |= 1u << (3 * e);
      const int slot = f.side[0] & 3, pair = (f.side[0] >> 2) & 511;
      const int present = (f.side[0] >> 11) & 3, color = (f.side[0] >> 13) & 3;
      for (int p = 0; p < 2; ++p)
        if ((present >> p) & 1) dropped_[e][slot][2 * pair + p][color] = true;
      ++dropped_count_;
    }
    uint32_t* scene = top_->win_scene.data();
    for (int n = 0; n < 16; ++n) {
      const int x = f.wx[0] + n % 4, y = f.wy[0] + n / 4;
      uint16_t texel = 0;
      if (f.en[0] && x >= 0 && y >= 0 && x < 1024 && y < 768)
        texel = scenes_[f.buffer][y * 1024 + x];
      put(scene, 256 * e + 16 * n, 16, texel);
    }
    for (int w = 0; w < 3; ++w)
      put(top_->win_side.data(), kSideWidth * e + 32 * w, std::min(32, kSideWidth - 32 * w),
          f.side[w]);
    if (debug_ && e == 1 && ((f.side[0] >> 2) & 511) == 284 && ((f.side[0] >> 13) & 3) == 0 &&
        (f.side[0] & 3) == 0) {
      std::printf("%8llu window eye 1 pair 284 red at %d %d buffer %d:", (unsigned long long)now_,
                  f.wx[0], f.wy[0], f.buffer);
      for (int n = 0; n < 16; ++n) std::printf(" %04x", unsigned(bits(scene, 256 * e + 16 * n, 16)));
      std::printf("\n");
    }
  }
  if (opt_.stall_every > 0 && now_ % opt_.stall_every == 0 && now_ > 0)
    stall_until_ = now_ + opt_.stall_length;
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
  model_splits_ += trace.splits;
  int errors = 0;
  for (int x = 0; x < 1024; ++x) {
    const auto& got = slots_[eye][line & 3][x];
    picture::Rgb want = expected[x];
    // A dropped scene sample skips the only layer, which leaves the channel at 0.
    auto& dropped = dropped_[eye][line & 3][x];
    if (dropped[0]) want.red = 0;
    if (dropped[1]) want.green = 0;
    if (dropped[2]) want.blue = 0;
    dropped = {false, false, false};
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
  // schedule
  if (top_->sched_valid) {
    Schedule s;
    s.serial = top_->sched_serial;
    s.world_masked = top_->sched_world_masked;
    s.stale = s.serial == stale_serial_;
    s.layer_mask = top_->sched_layer_mask;
    s.buffer = top_->frame_buffer & 3;
    schedule_[top_->sched_line] = s;
    if (frames_done_ > 1 && (s.layer_mask & 1) != unsigned(!(opt_.live_mask & 1) || opt_.no_ack ||
                                                            (s.world_masked && opt_.world))) {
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
  if (top_->tmr_mismatch && !top_->rst) ++mismatch_clocks_;
  lost_reads_ += __builtin_popcount(top_->rootp->hmd_warp__DOT__u_mesh__DOT__pose_lost);
}

void Bench::scan_step() {
  if (++scan_count_ < kLineClocks) return;
  scan_count_ = 0;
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
    if (it != schedule_.end() && shown_[finished] && !it->second.world_masked && opt_.world &&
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
      {0x0105, 0x1FF, 0x1FF}, {0x0109, 0xFFFFFFFF, 0x7FFFFFF}, {0x0110, 0x12345, 0x2345},
      {0x0112, 0xFFFFFFFF, 0x3FFFF}, {0x0103, 0xFF, 0x7}, {0x0124, 0x3FFFF, 0x3FFFF},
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
    case 0: word = &root->hmd_warp__DOT__u_mesh__DOT__g_store__BRA__0__KET____DOT__u_ram__DOT__mem[node]; break;
    case 4: word = &root->hmd_warp__DOT__u_mesh__DOT__g_store__BRA__4__KET____DOT__u_ram__DOT__mem[node]; break;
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
    for (int l = 0; l < 3; ++l) {
      if ((top_->sweep_start >> l) & 1) {
        sweep_left_[l] = 1000;
        ++sweeps_[l];
      }
      if (sweep_left_[l] > 0) --sweep_left_[l];
    }
    top_->sweep_busy = (sweep_left_[0] > 0) | ((sweep_left_[1] > 0) << 1) |
                       ((sweep_left_[2] > 0) << 2);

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
      root->hmd_warp__DOT__u_regs__DOT__g_layer__BRA__0__KET____DOT__u_ctrl__DOT__copy_a ^= 1;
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
  if (mismatch_clocks_ != (tmr_injected_ ? 1u : 0u)) {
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
    else if (arg == "--faults") opt.faults = true;
    else if (arg == "--fixed") opt.world = false;
    else if (arg == "--live") opt.live_mask = std::stoi(next());
    else if (arg == "--alpha") opt.alpha = std::stoi(next());
    else if (arg == "--add") opt.add_mode = true;
    else if (arg == "--tint") opt.tint_red = std::stoi(next());
    else if (arg == "--seed") opt.seed = std::stoul(next());
    else if (arg.rfind("+", 0) == 0) continue;
    else {
      std::fprintf(stderr, "unknown option %s\n", arg.c_str());
      return 2;
    }
  }
  Bench bench(opt);
  return bench.run();
}
