#include <cstdio>
#include <cstring>
#include <fstream>
#include <iostream>
#include <stdexcept>
#include <string>
#include <sys/stat.h>

#include "picture.h"

using namespace picture;

namespace {

const char* kUsage =
    "usage: picture_model --case DIR [--frames DIR] [--meshes FILE] [--poses FILE]\n"
    "         [--regs FILE] [--schedule FILE] [--lines N] [--built MASK]\n"
    "         [--out DIR | --left FILE --right FILE] [--coords FILE]\n"
    "         [--dump FILE] [--dump-lines FIRST:LAST] [--dump-pixels FIRST:LAST]\n";

bool exists(const std::string& path) {
  struct stat info;
  return stat(path.c_str(), &info) == 0;
}

std::pair<int, int> range(const std::string& text) {
  const auto colon = text.find(':');
  if (colon == std::string::npos) return {std::stoi(text), std::stoi(text)};
  return {std::stoi(text.substr(0, colon)), std::stoi(text.substr(colon + 1))};
}

void dump_coordinate(std::ostream& out, const Coordinate& c) {
  out << ' ' << c.u << ' ' << c.v << ' ' << int(c.valid);
}

void dump_line(std::ostream& out, int eye, const ScheduleEntry& entry, const LineTrace& trace,
               std::pair<int, int> pixels) {
  const int y = entry.line;
  out << "line " << y << " eye " << eye << " pose " << entry.pose_serial << " world_masked "
      << int(entry.masks.world_masked) << " layer_mask " << entry.masks.layer_mask
      << " mesh_row " << trace.mesh_row << " fy " << trace.fy << " splits " << trace.splits
      << '\n';
  for (int color = 0; color < kColors; ++color) {
    for (int half = 0; half < 2; ++half)
      for (int n = 0; n < kMeshColumns; ++n) {
        out << "node " << eye << ' ' << y << ' ' << color << ' ' << trace.mesh_row + half << ' '
            << n;
        dump_coordinate(out, trace.nodes[color][half][n].rotated);
        dump_coordinate(out, trace.nodes[color][half][n].fixed);
        out << '\n';
      }
    for (int n = 0; n < kMeshColumns; ++n) {
      out << "row " << eye << ' ' << y << ' ' << color << ' ' << n;
      dump_coordinate(out, trace.row[color][n].rotated);
      dump_coordinate(out, trace.row[color][n].fixed);
      out << '\n';
    }
    for (int x = std::max(0, pixels.first); x <= std::min(kWidth - 1, pixels.second); ++x) {
      const PixelTrace& pixel = trace.pixels[color][x];
      out << "pixel " << eye << ' ' << y << ' ' << color << ' ' << x;
      dump_coordinate(out, pixel.rotated);
      dump_coordinate(out, pixel.fixed);
      dump_coordinate(out, pixel.alert);
      for (int layer = 0; layer < kLayers; ++layer) {
        if (!pixel.sampled[layer]) {
          out << " - - - - -";
          continue;
        }
        const SamplePosition& p = pixel.position[layer];
        out << ' ' << p.x0 << ' ' << p.y0 << ' ' << p.fx << ' ' << p.fy << ' '
            << pixel.val[layer];
      }
      out << ' ' << pixel.out << '\n';
    }
  }
}

}  // namespace

int main(int argc, char** argv) {
  std::string case_dir, frames, meshes, poses, regs, schedule_path, out_dir, left, right;
  std::string coords, dump;
  std::pair<int, int> dump_lines{0, -1}, dump_pixels{0, kWidth - 1};
  int lines = -1;
  unsigned built = 0xF;

  for (int i = 1; i < argc; ++i) {
    const std::string option = argv[i];
    if (option == "-h" || option == "--help") {
      std::cout << kUsage;
      return 0;
    }
    if (i + 1 >= argc) {
      std::cerr << "missing value for " << option << '\n' << kUsage;
      return 2;
    }
    const std::string value = argv[++i];
    if (option == "--case") case_dir = value;
    else if (option == "--frames") frames = value;
    else if (option == "--meshes") meshes = value;
    else if (option == "--poses") poses = value;
    else if (option == "--regs") regs = value;
    else if (option == "--schedule") schedule_path = value;
    else if (option == "--lines") lines = std::stoi(value);
    else if (option == "--built") built = static_cast<unsigned>(std::stoul(value, nullptr, 0));
    else if (option == "--out") out_dir = value;
    else if (option == "--left") left = value;
    else if (option == "--right") right = value;
    else if (option == "--coords") coords = value;
    else if (option == "--dump") dump = value;
    else if (option == "--dump-lines") dump_lines = range(value);
    else if (option == "--dump-pixels") dump_pixels = range(value);
    else {
      std::cerr << "unknown option " << option << '\n' << kUsage;
      return 2;
    }
  }
  if (case_dir.empty() && (meshes.empty() || poses.empty() || regs.empty() ||
                           schedule_path.empty())) {
    std::cerr << kUsage;
    return 2;
  }
  auto in_case = [&](const std::string& given, const char* name) {
    return given.empty() ? case_dir + "/" + name : given;
  };
  if (frames.empty()) frames = case_dir;
  if (!out_dir.empty()) {
    if (left.empty()) left = out_dir + "/left.ppm";
    if (right.empty()) right = out_dir + "/right.ppm";
  }

  try {
    Model model;
    model.set_built(built);

    // SOURCES
    if (exists(frames + "/scene.ppm")) model.load_scene(frames + "/scene.ppm");
    if (exists(frames + "/sensor.pgm")) model.load_sensor(frames + "/sensor.pgm");
    if (exists(frames + "/symbology.pgm")) model.load_symbology(frames + "/symbology.pgm");
    if (exists(frames + "/alerts.pgm")) model.load_alerts(frames + "/alerts.pgm");

    // MESHES AND REGISTERS
    model.load_meshes(in_case(meshes, "meshes.txt"));
    model.load_registers(in_case(regs, "regs.txt"));
    if (lines < 0) lines = static_cast<int>(model.registers().test_vlines);
    if (lines < 1 || lines > kHeight) throw std::runtime_error("line count out of range");

    const auto pose_table = load_poses(in_case(poses, "poses.txt"));
    const auto schedule = load_schedule(in_case(schedule_path, "schedule.txt"), lines);

    std::ofstream dump_file;
    if (!dump.empty()) {
      dump_file.open(dump);
      if (!dump_file) throw std::runtime_error("cannot write " + dump);
      dump_file << "# node eye line color mesh_row n  u v ok  uf vf ok\n"
                   "# row eye line color n  u v ok  uf vf ok\n"
                   "# pixel eye line color x  u v ok  uf vf ok  ua va ok"
                   "  per layer (x0 y0 fx fy val)  out\n";
    }
    std::FILE* coords_file = nullptr;
    if (!coords.empty()) {
      coords_file = std::fopen(coords.c_str(), "wb");
      if (!coords_file) throw std::runtime_error("cannot write " + coords);
    }

    // RENDER
    std::vector<Line> picture[kEyes];
    long splits[kEyes] = {0, 0};
    LineTrace trace;
    std::vector<int32_t> record(size_t{kColors} * kWidth * 5);
    for (int eye = 0; eye < kEyes; ++eye) {
      for (const ScheduleEntry& entry : schedule) {
        const auto pose = pose_table.find(entry.pose_serial);
        if (pose == pose_table.end())
          throw std::runtime_error("schedule line " + std::to_string(entry.line) +
                                   ": pose serial " + std::to_string(entry.pose_serial) +
                                   " not in poses");
        picture[eye].push_back(
            model.render_line(eye, entry.line, pose->second, entry.masks, &trace));
        splits[eye] += trace.splits;
        if (dump_file.is_open() && entry.line >= dump_lines.first &&
            entry.line <= dump_lines.second)
          dump_line(dump_file, eye, entry, trace, dump_pixels);
        if (coords_file) {
          size_t i = 0;
          for (int color = 0; color < kColors; ++color)
            for (int x = 0; x < kWidth; ++x) {
              const PixelTrace& pixel = trace.pixels[color][x];
              record[i++] = pixel.rotated.u;
              record[i++] = pixel.rotated.v;
              record[i++] = pixel.fixed.u;
              record[i++] = pixel.fixed.v;
              record[i++] = int(pixel.rotated.valid) | int(pixel.fixed.valid) << 1;
            }
          if (std::fwrite(record.data(), sizeof(int32_t), record.size(), coords_file) !=
              record.size())
            throw std::runtime_error("cannot write " + coords);
        }
      }
    }
    if (coords_file && std::fclose(coords_file) != 0)
      throw std::runtime_error("cannot write " + coords);

    // OUTPUT
    if (!left.empty()) write_ppm(left, picture[0]);
    if (!right.empty()) write_ppm(right, picture[1]);
    std::cout << "lines " << lines << " splits left " << splits[0] << " right " << splits[1]
              << " total " << splits[0] + splits[1] << '\n';
  } catch (const std::exception& error) {
    std::cerr << "picture_model: " << error.what() << '\n';
    return 1;
  }
  return 0;
}
