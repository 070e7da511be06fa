#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <string>

#include "model.h"
#include "sim.h"

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: perf --case DIR [--rows R,R,R] [--copies C,C,C] [--no-bypass] [--tag-delay N]\n"
               "            [--engine MISS,CONFLICT]\n"
               "            [--queue N] [--fifo N] [--fill-delay CLOCKS] [--frames N]\n"
               "            [--lines FIRST:LAST] [--lead N]\n"
               "            [--urgent LINES] [--phase P,P,P] [--sdram NAME=CLOCKS,...]\n"
               "            [--roll DEGREES] [--regs-layers] [--report FILE] [--trace FILE]\n");
}

bool parse_list(const char* text, int count, double* out) {
  const char* p = text;
  for (int k = 0; k < count; ++k) {
    char* end;
    out[k] = std::strtod(p, &end);
    if (end == p) return false;
    p = end;
    if (k + 1 < count) {
      if (*p != ',') return false;
      ++p;
    }
  }
  return *p == 0;
}

bool parse_int(const char* text, int& out) {
  char* end;
  long v = std::strtol(text, &end, 10);
  if (*text == 0 || *end != 0) return false;
  out = int(v);
  return true;
}

bool parse_sdram(const char* text, perf::SdramTiming& t) {
  std::string s = text;
  size_t pos = 0;
  while (pos < s.size()) {
    size_t comma = s.find(',', pos);
    std::string item = s.substr(pos, comma == std::string::npos ? std::string::npos : comma - pos);
    pos = comma == std::string::npos ? s.size() : comma + 1;
    size_t eq = item.find('=');
    if (eq == std::string::npos) return false;
    std::string name = item.substr(0, eq);
    int v;
    if (!parse_int(item.c_str() + eq + 1, v)) return false;
    if (name == "cl") t.cl = v;
    else if (name == "rcd") t.rcd = v;
    else if (name == "rp") t.rp = v;
    else if (name == "ras") t.ras = v;
    else if (name == "rc") t.rc = v;
    else if (name == "rrd") t.rrd = v;
    else if (name == "wr") t.wr = v;
    else if (name == "rfc") t.rfc = v;
    else if (name == "refi") t.refi = v;
    else if (name == "turnaround") t.turnaround = v;
    else return false;
  }
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  perf::Config cfg;
  bool regs_layers = false;
  for (int k = 1; k < argc; ++k) {
    std::string a = argv[k];
    const char* v = k + 1 < argc ? argv[k + 1] : nullptr;
    bool ok = true;
    if (a == "--regs-layers") {
      regs_layers = true;
      continue;
    }
    if (a == "--no-bypass") {
      cfg.bypass = false;
      continue;
    }
    if (!v) {
      usage();
      return 2;
    }
    ++k;
    if (a == "--case") {
      cfg.case_dir = v;
    } else if (a == "--fill-delay") {
      ok = parse_int(v, cfg.fill_delay);
    } else if (a == "--rows" || a == "--copies") {
      double s[3];
      ok = parse_list(v, 3, s);
      int* out = a == "--rows" ? cfg.rows : cfg.copies;
      for (int l = 0; ok && l < 3; ++l) out[l] = int(s[l]);
    } else if (a == "--tag-delay") {
      ok = parse_int(v, cfg.tag_delay);
    } else if (a == "--engine") {
      ok = std::sscanf(v, "%d,%d", &cfg.miss_clocks, &cfg.check_clocks) == 2;
    } else if (a == "--queue") {
      ok = parse_int(v, cfg.queue_depth);
    } else if (a == "--fifo") {
      ok = parse_int(v, cfg.fifo_depth);
    } else if (a == "--frames") {
      ok = parse_int(v, cfg.frames);
    } else if (a == "--lead") {
      ok = parse_int(v, cfg.lead);
    } else if (a == "--urgent") {
      ok = parse_int(v, cfg.urgent_lines);
    } else if (a == "--lines") {
      ok = std::sscanf(v, "%d:%d", &cfg.first_line, &cfg.last_line) == 2;
    } else if (a == "--phase") {
      ok = parse_list(v, 3, cfg.input_phase);
    } else if (a == "--sdram") {
      ok = parse_sdram(v, cfg.sdram);
    } else if (a == "--roll") {
      ok = parse_list(v, 1, &cfg.roll);
    } else if (a == "--trace") {
      cfg.trace_path = v;
    } else if (a == "--report") {
      cfg.report_path = v;
    } else {
      ok = false;
    }
    if (!ok) {
      std::fprintf(stderr, "perf: bad argument %s %s\n", a.c_str(), v);
      usage();
      return 2;
    }
  }

  if (cfg.case_dir.empty() || cfg.frames < 1 || cfg.first_line < 0 ||
      cfg.last_line >= perf::kActiveLines || cfg.first_line > cfg.last_line ||
      cfg.queue_depth < 1 || cfg.tag_delay < 0 || cfg.miss_clocks < 0 ||
      cfg.check_clocks < 0) {
    usage();
    return 2;
  }
  for (int l = 0; l < perf::kLayers; ++l) {
    if (cfg.rows[l] < 1 || cfg.rows[l] > perf::kTileRows[l] || cfg.copies[l] < 1 ||
        cfg.copies[l] > 2) {
      std::fprintf(stderr, "perf: band rows 1 to %d and store copies 1 or 2 for the %s\n",
                   perf::kTileRows[l], perf::kLayerName[l]);
      return 2;
    }
  }

  perf::Case c;
  std::string error;
  if (!perf::load_case(cfg.case_dir, c, error)) {
    std::fprintf(stderr, "perf: %s\n", error.c_str());
    return 2;
  }
  // Head roll on top of every pose of the case
  if (cfg.roll != 0) {
    double t = cfg.roll * M_PI / 180, c0 = std::cos(t), s0 = std::sin(t);
    double rz[3][3] = {{c0, -s0, 0}, {s0, c0, 0}, {0, 0, 1}};
    for (perf::Pose& p : c.poses) {
      int32_t out[3][3];
      for (int i = 0; i < 3; ++i)
        for (int j = 0; j < 3; ++j) {
          double sum = 0;
          for (int k = 0; k < 3; ++k) sum += p.r[i][k] / 65536.0 * rz[k][j];
          out[i][j] = int32_t(std::lround(sum * 65536.0));
        }
      std::memcpy(p.r, out, sizeof out);
    }
  }

  // Every stored layer is sampled with the rotated pair unless the case's registers are asked for.
  if (!regs_layers) {
    for (int l = 0; l < perf::kLayers; ++l) {
      c.enabled[l] = true;
      c.world[l] = true;
    }
  }

  perf::Sim sim(cfg, c);
  std::string report;
  sim.run(report);
  std::fputs(report.c_str(), stdout);
  if (!cfg.report_path.empty()) {
    std::ofstream out(cfg.report_path);
    out << report;
    if (!out) {
      std::fprintf(stderr, "perf: cannot write %s\n", cfg.report_path.c_str());
      return 2;
    }
  }
  return 0;
}
