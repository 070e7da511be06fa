#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>

#include "model.h"

namespace perf {

namespace {

constexpr int kMeshCols = 33;
constexpr int kMeshRows = 25;
constexpr int kMeshNodes = kMeshCols * kMeshRows;

int64_t sat18(int64_t v) { return std::min<int64_t>(std::max<int64_t>(v, -131072), 131071); }

int32_t sign18(uint32_t v) {
  v &= 0x3FFFF;
  return (v & 0x20000) ? int32_t(v) - 0x40000 : int32_t(v);
}

struct Recip {
  int64_t t[257];
  Recip() {
    for (int k = 0; k <= 256; ++k) t[k] = ((int64_t(1) << 25) / (256 + k) + 1) >> 1;
  }
};
const Recip recip;

struct Coord {
  int32_t u, v;
  bool valid;
};

// PROJECTION
Coord project(const int64_t s[3], const Case& c) {
  Coord out{0, 0, false};
  if (s[2] < (1 << 14)) return out;
  int sh = s[2] >= (1 << 16) ? 0 : s[2] >= (1 << 15) ? 1 : 2;
  int64_t m = s[2] << sh;
  int idx = int((m >> 8) & 255);
  int64_t fr = m & 255;
  int64_t rm = recip.t[idx] - (((recip.t[idx] - recip.t[idx + 1]) * fr + 128) >> 8);
  int32_t cc[2];
  for (int a = 0; a < 2; ++a) {
    int64_t q = sat18((s[a] * rm + (int64_t(1) << (15 - sh))) >> (16 - sh));
    cc[a] = int32_t(sat18(c.proj_c[a] + ((int64_t(c.proj_f) * q + (1 << 15)) >> 16)));
  }
  out.u = cc[0];
  out.v = cc[1];
  out.valid = true;
  return out;
}

Coord node_coord(const Node& n, const Pose* pose, const Case& c) {
  int64_t s[3];
  for (int a = 0; a < 3; ++a) {
    if (!pose) {
      s[a] = n.d[a];
      continue;
    }
    int64_t acc = int64_t(pose->r[a][0]) * n.d[0] + int64_t(pose->r[a][1]) * n.d[1] +
                  int64_t(pose->r[a][2]) * n.d[2];
    s[a] = sat18((acc + (1 << 15)) >> 16);
  }
  return project(s, c);
}

// Pixel coordinates of one line, color and pair, bit-exact with the formats.
void line_coords(const Case& c, int eye, int color, const Pose* pose, int y, Coord* px) {
  const std::vector<Node>& mesh = c.mesh[eye * 3 + color];
  int m = y >> 5;
  int fy = y & 31;
  Coord row[kMeshCols];
  for (int n = 0; n < kMeshCols; ++n) {
    Coord a = node_coord(mesh[m * kMeshCols + n], pose, c);
    Coord b = node_coord(mesh[(m + 1) * kMeshCols + n], pose, c);
    row[n].valid = a.valid && b.valid;
    row[n].u = int32_t((int64_t(a.u) * (32 - fy) + int64_t(b.u) * fy) >> 5);
    row[n].v = int32_t((int64_t(a.v) * (32 - fy) + int64_t(b.v) * fy) >> 5);
  }
  for (int x = 0; x < kWidth; ++x) {
    int n = x >> 5;
    int k = x & 31;
    px[x].valid = row[n].valid && row[n + 1].valid;
    px[x].u = int32_t((32 * int64_t(row[n].u) + k * (int64_t(row[n + 1].u) - row[n].u)) >> 5);
    px[x].v = int32_t((32 * int64_t(row[n].v) + k * (int64_t(row[n + 1].v) - row[n].v)) >> 5);
  }
}

// Tiles under a texel window, clipped to the source.
void window_tiles(int layer, int wx, int wy, int size, FragGeom& f) {
  f.count[layer] = 0;
  int x0 = std::max(wx, 0), x1 = std::min(wx + size - 1, kWidth - 1);
  int y0 = std::max(wy, 0), y1 = std::min(wy + size - 1, kActiveLines - 1);
  if (x0 > x1 || y0 > y1) return;
  int w = kTileW[layer], h = kTileH[layer];
  for (int i = x0 / w; i <= x1 / w; ++i) {
    int o = (i % 4) * h / 4;
    for (int j = (y0 + o) / h; j <= (y1 + o) / h; ++j) {
      f.tile[layer][f.count[layer]++] = TileRef{int16_t(i), int16_t(j)};
    }
  }
}

}  // namespace

// CASE FILES
bool load_case(const std::string& dir, Case& out, std::string& error) {
  std::ifstream meshes(dir + "/meshes.txt");
  if (!meshes) {
    error = "cannot open " + dir + "/meshes.txt";
    return false;
  }
  for (int k = 0; k < 6; ++k) {
    out.mesh[k].resize(kMeshNodes);
    for (int n = 0; n < kMeshNodes; ++n) {
      long a, b, cc;
      if (!(meshes >> a >> b >> cc)) {
        error = "meshes.txt: short at mesh " + std::to_string(k) + " node " + std::to_string(n);
        return false;
      }
      out.mesh[k][n] = Node{{int32_t(a), int32_t(b), int32_t(cc)}};
    }
  }
  std::string extra;
  if (meshes >> extra) {
    error = "meshes.txt: more than six meshes";
    return false;
  }

  std::ifstream poses(dir + "/poses.txt");
  if (!poses) {
    error = "cannot open " + dir + "/poses.txt";
    return false;
  }
  std::string line;
  while (std::getline(poses, line)) {
    if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
    std::istringstream in(line);
    Pose p;
    long v[10];
    for (long& x : v) {
      if (!(in >> x)) {
        error = "poses.txt: unparsed line '" + line + "'";
        return false;
      }
    }
    p.serial = int(v[0]);
    for (int k = 0; k < 9; ++k) p.r[k / 3][k % 3] = int32_t(v[k + 1]);
    out.poses.push_back(p);
  }
  if (out.poses.empty()) {
    error = "poses.txt: no pose";
    return false;
  }

  // The schedule names the pose serial of every output line.
  std::ifstream schedule(dir + "/schedule.txt");
  while (schedule && std::getline(schedule, line)) {
    if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
    std::istringstream in(line);
    long y, serial;
    if (!(in >> y >> serial) || y != long(out.schedule.size())) {
      error = "schedule.txt: unparsed line '" + line + "'";
      return false;
    }
    size_t k = 0;
    while (k < out.poses.size() && out.poses[k].serial != serial) ++k;
    if (k == out.poses.size()) {
      error = "schedule.txt: no pose with serial " + std::to_string(serial);
      return false;
    }
    out.schedule.push_back(int(k));
  }
  if (!out.schedule.empty() && out.schedule.size() != size_t(kActiveLines)) {
    error = "schedule.txt: " + std::to_string(out.schedule.size()) + " lines, not 768";
    return false;
  }

  // Registers are optional and start from their reset values.
  std::ifstream regs(dir + "/regs.txt");
  while (regs && std::getline(regs, line)) {
    if (line.find_first_not_of(" \t\r") == std::string::npos) continue;
    std::istringstream in(line);
    unsigned long address, value;
    if (!(in >> std::hex >> address >> value)) {
      error = "regs.txt: unparsed line '" + line + "'";
      return false;
    }
    if (address == 0x0110) out.proj_f = int32_t(value & 0xFFFF);
    if (address == 0x0111) out.proj_c[0] = sign18(uint32_t(value));
    if (address == 0x0112) out.proj_c[1] = sign18(uint32_t(value));
    if (address >= 0x0100 && address < 0x0100 + kLayers) {
      out.enabled[address - 0x0100] = value & 1;
      out.world[address - 0x0100] = (value >> 1) & 1;
    }
  }
  return true;
}

// FRAGMENTS
void line_fragments(const Case& c, int eye, const Pose& pose, int y, LineGeom& out) {
  static thread_local std::vector<Coord> coords[2][3];
  bool need[2] = {false, false};
  for (int layer = 0; layer < kLayers; ++layer) need[c.world[layer] ? 0 : 1] = true;
  for (int pair = 0; pair < 2; ++pair) {
    if (!need[pair]) continue;
    for (int color = 0; color < 3; ++color) {
      coords[pair][color].resize(kWidth);
      line_coords(c, eye, color, pair == 0 ? &pose : nullptr, y, coords[pair][color].data());
    }
  }

  out.frags.clear();
  out.splits = 0;
  for (int q = 0; q < kWidth / 2; ++q) {
    for (int color = 0; color < 3; ++color) {
      int x0[2][2], y0[2][2];
      bool valid[2][2];
      bool split = false;
      for (int pair = 0; pair < 2; ++pair) {
        if (!need[pair]) continue;
        for (int k = 0; k < 2; ++k) {
          const Coord& p = coords[pair][color][2 * q + k];
          valid[pair][k] = p.valid;
          x0[pair][k] = (p.u - 32) >> 6;
          y0[pair][k] = (p.v - 32) >> 6;
        }
        if (valid[pair][0] && valid[pair][1] &&
            (std::abs(x0[pair][0] - x0[pair][1]) > 2 || std::abs(y0[pair][0] - y0[pair][1]) > 2))
          split = true;
      }
      if (split) ++out.splits;

      // A split pixel reads its own 4x4 window, so its tiles are looked up the same way.
      for (int part = 0; part < (split ? 2 : 1); ++part) {
        FragGeom f;
        for (int layer = 0; layer < kLayers; ++layer) {
          f.count[layer] = 0;
          if (!c.enabled[layer]) continue;
          int pair = c.world[layer] ? 0 : 1;
          int wx = 1 << 30, wy = 1 << 30;
          for (int k = 0; k < 2; ++k) {
            if (split && k != part) continue;
            if (!valid[pair][k]) continue;
            wx = std::min(wx, x0[pair][k]);
            wy = std::min(wy, y0[pair][k]);
          }
          if (wx == (1 << 30)) continue;
          window_tiles(layer, wx, wy, 4, f);
        }
        out.frags.push_back(f);
      }
    }
  }
}

}  // namespace perf
