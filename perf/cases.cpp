#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <string>

namespace {

struct Shape {
  double minification = 1.2;   // source texels per display pixel at the centre
  double radial = 0.0;         // cubic term, relative growth at the display corner
  double separation = 4.0;     // red to blue distance at the corner, texels
  double eye_rows = 8.0;       // eye 1 samples this many source rows lower
  double focal = 1000.0;       // PROJ_F, texels
  double roll = 0.0;           // head roll at the first pose, degrees
  double yaw_rate = 0.0;       // degrees per second about the source vertical
  double roll_rate = 0.0;      // degrees per second about the view axis
  double pitch_rate = 0.0;     // degrees per second about the source horizontal
  int poses = 1;               // one pose a millisecond
};

long q16(double v) { return std::lround(v * 65536.0); }

void mat_mul(const double a[3][3], const double b[3][3], double out[3][3]) {
  for (int r = 0; r < 3; ++r)
    for (int c = 0; c < 3; ++c) {
      out[r][c] = 0;
      for (int k = 0; k < 3; ++k) out[r][c] += a[r][k] * b[k][c];
    }
}

void rot_z(double deg, double m[3][3]) {
  double a = deg * M_PI / 180, c = std::cos(a), s = std::sin(a);
  double r[3][3] = {{c, -s, 0}, {s, c, 0}, {0, 0, 1}};
  std::memcpy(m, r, sizeof r);
}

void rot_y(double deg, double m[3][3]) {
  double a = deg * M_PI / 180, c = std::cos(a), s = std::sin(a);
  double r[3][3] = {{c, 0, s}, {0, 1, 0}, {-s, 0, c}};
  std::memcpy(m, r, sizeof r);
}

void rot_x(double deg, double m[3][3]) {
  double a = deg * M_PI / 180, c = std::cos(a), s = std::sin(a);
  double r[3][3] = {{1, 0, 0}, {0, c, -s}, {0, s, c}};
  std::memcpy(m, r, sizeof r);
}

bool write_case(const std::string& dir, const Shape& s) {
  std::string cmd = "mkdir -p '" + dir + "'";
  if (std::system(cmd.c_str()) != 0) return false;

  // MESHES
  FILE* f = std::fopen((dir + "/meshes.txt").c_str(), "w");
  if (!f) return false;
  const double cx = 511.5, cy = 383.5;
  const double corner = std::hypot(cx, cy);
  for (int eye = 0; eye < 2; ++eye) {
    for (int color = 0; color < 3; ++color) {
      for (int m = 0; m < 25; ++m) {
        for (int n = 0; n < 33; ++n) {
          double px = 32.0 * n - cx, py = 32.0 * m - cy;
          double r = std::hypot(px, py) / corner;
          double scale = s.minification * (1.0 + s.radial * r * r);
          double tx = scale * px, ty = scale * py;

          // Lateral color grows linearly with the field, red inwards and blue outwards.
          double len = std::hypot(px, py);
          if (len > 0) {
            double shift = (color - 1) * 0.5 * s.separation * r;
            tx += shift * px / len;
            ty += shift * py / len;
          }
          if (eye == 1) ty += s.eye_rows;

          double qx = tx / s.focal, qy = ty / s.focal;
          double norm = std::sqrt(qx * qx + qy * qy + 1.0);
          std::fprintf(f, "%ld %ld %ld\n", q16(qx / norm), q16(qy / norm), q16(1.0 / norm));
        }
      }
    }
  }
  std::fclose(f);

  // POSES
  f = std::fopen((dir + "/poses.txt").c_str(), "w");
  if (!f) return false;
  for (int k = 0; k < s.poses; ++k) {
    double t = k * 1e-3;
    double yaw[3][3], roll[3][3], pitch[3][3], a[3][3], r[3][3];
    rot_y(s.yaw_rate * t, yaw);
    rot_x(s.pitch_rate * t, pitch);
    rot_z(s.roll + s.roll_rate * t, roll);
    mat_mul(yaw, pitch, a);
    mat_mul(a, roll, r);
    std::fprintf(f, "%d", k & 255);
    for (int i = 0; i < 3; ++i)
      for (int j = 0; j < 3; ++j) std::fprintf(f, " %ld", q16(r[i][j]));
    std::fprintf(f, "\n");
  }
  std::fclose(f);

  // REGISTERS
  f = std::fopen((dir + "/regs.txt").c_str(), "w");
  if (!f) return false;
  for (int layer = 0; layer < 3; ++layer) std::fprintf(f, "%04x %x\n", 0x0100 + layer, 0x3);
  std::fprintf(f, "0110 %lx\n", std::lround(s.focal * 64));
  std::fprintf(f, "0111 %x\n", 512 * 64);
  std::fprintf(f, "0112 %x\n", 384 * 64);
  std::fclose(f);
  return true;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc != 2) {
    std::fprintf(stderr, "usage: perf_cases OUTDIR\n");
    return 2;
  }
  std::string out = argv[1];

  // Level view: envelope minification and color, eyes apart, head still.
  Shape level;
  level.poses = 1;

  // Steep: the same mesh seen with the head rolled 30 degrees.
  Shape steep = level;
  steep.roll = 30.0;

  // Turn: 300 degrees per second about the source vertical, head rolled and rolling.
  Shape turn = steep;
  turn.yaw_rate = 300.0;
  turn.roll_rate = 100.0;
  turn.poses = 200;

  // Nod: 300 degrees per second about the horizontal axis, rows swept faster downwards.
  Shape nod = steep;
  nod.pitch_rate = -300.0;
  nod.poses = 200;

  // Tilt: rows at a slope of one tile pair down per eight across, either way.
  Shape tilt = level;
  tilt.roll = std::atan(1.0 / 8.0) * 180.0 / M_PI;
  Shape tilt_back = level;
  tilt_back.roll = -tilt.roll;

  bool ok = write_case(out + "/level", level) && write_case(out + "/steep", steep) &&
            write_case(out + "/turn", turn) && write_case(out + "/nod", nod) &&
            write_case(out + "/tilt", tilt) && write_case(out + "/tilt-back", tilt_back);
  if (!ok) {
    std::fprintf(stderr, "perf_cases: cannot write %s\n", out.c_str());
    return 1;
  }
  return 0;
}
