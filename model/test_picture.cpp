#include <cstdio>
#include <fstream>
#include <functional>
#include <iostream>
#include <random>
#include <stdexcept>
#include <string>

#include "picture.h"

using namespace picture;

namespace {

int passed = 0;
int failed = 0;
std::string scratch = ".";

void expect_equal(const std::string& name, int64_t got, int64_t want) {
  if (got == want) {
    ++passed;
    return;
  }
  ++failed;
  std::cout << "FAIL " << name << ": got " << got << ", want " << want << '\n';
}

void expect_true(const std::string& name, bool condition) { expect_equal(name, condition, 1); }

void expect_throw(const std::string& name, const std::function<void()>& action) {
  try {
    action();
  } catch (const std::exception&) {
    ++passed;
    return;
  }
  ++failed;
  std::cout << "FAIL " << name << ": no error raised\n";
}

std::string write_file(const std::string& name, const std::string& text) {
  const std::string path = scratch + "/" + name;
  std::ofstream(path) << text;
  return path;
}

// Flat mesh at F = 512 texels with every node on a texel center, so that pixel (x, y) samples
// texel (x, y) shifted right by offset/64 texels. A zigzag mesh instead runs forth and back at
// zigzag texels a pixel across alternate cells.
void flat_mesh(Model& model, int32_t offset, int zigzag = 0) {
  model.write_register(0x0110, 512 * 64);
  model.write_register(0x0111, 512 * 64);
  model.write_register(0x0112, 384 * 64);
  for (int mesh = 0; mesh < kEyes * kColors; ++mesh)
    for (int m = 0; m < kMeshRows; ++m)
      for (int n = 0; n < kMeshColumns; ++n) {
        const int32_t column = zigzag ? zigzag * (n % 2) : n;
        model.set_node(mesh, m * kMeshColumns + n,
                       {4096 * column - 65472 + 2 * offset, 4096 * m - 49088, 65536});
      }
}

// ARITHMETIC

void test_shifts() {
  expect_equal("floor_shift -1", floor_shift(-1, 6), -1);
  expect_equal("floor_shift -64", floor_shift(-64, 6), -1);
  expect_equal("floor_shift -65", floor_shift(-65, 6), -2);
  expect_equal("floor_shift 63", floor_shift(63, 6), 0);
  expect_equal("sat18 high", sat18(131072), 131071);
  expect_equal("sat18 low", sat18(-131073), -131072);
  expect_equal("sat18 inside", sat18(-131072), -131072);
}

void test_rotation() {
  const Node d{12345, -54321, 65536};
  const auto same = rotate(Pose::identity(), d);
  expect_equal("identity x", same[0], 12345);
  expect_equal("identity y", same[1], -54321);
  expect_equal("identity z", same[2], 65536);

  Pose pose{};
  pose.r = {131071, 131071, 131071, -131072, -131072, -131072, 1, 0, 0};
  const auto saturated = rotate(pose, {131071, 131071, 131071});
  expect_equal("rotation saturates high", saturated[0], 131071);
  expect_equal("rotation saturates low", saturated[1], -131072);
  expect_equal("rotation rounds 2.0 LSB product", saturated[2], 2);

  pose.r = {1, 0, 0, -1, 0, 0, -1, 0, 0};
  expect_equal("half rounds up", rotate(pose, {32768, 0, 0})[0], 1);
  expect_equal("below half rounds down", rotate(pose, {32767, 0, 0})[0], 0);
  expect_equal("negative half rounds up", rotate(pose, {32768, 0, 0})[1], 0);
  expect_equal("negative above half floors", rotate(pose, {32769, 0, 0})[2], -1);
}

void test_reciprocal() {
  expect_equal("T[0]", reciprocal_table(0), 65536);
  expect_equal("T[1]", reciprocal_table(1), 65281);
  expect_equal("T[128]", reciprocal_table(128), 43691);
  expect_equal("T[255]", reciprocal_table(255), 32832);
  expect_equal("T[256]", reciprocal_table(256), 32768);

  expect_true("below 0.25 invalid", !reciprocal(16383).valid);
  expect_true("negative invalid", !reciprocal(-65536).valid);

  const Reciprocal low = reciprocal(16384);
  expect_true("0.25 valid", low.valid);
  expect_equal("0.25 shift", low.shift, 2);
  expect_equal("0.25 rm", low.rm, 65536);

  const Reciprocal below_half = reciprocal(32767);
  expect_equal("32767 shift", below_half.shift, 2);
  expect_equal("32767 rm", below_half.rm, 32769);

  expect_equal("0.5 shift", reciprocal(32768).shift, 1);
  expect_equal("0.5 rm", reciprocal(32768).rm, 65536);
  expect_equal("1.0 shift", reciprocal(65536).shift, 0);
  expect_equal("1.0 rm", reciprocal(65536).rm, 65536);
  expect_equal("1.5 rm", reciprocal(98304).rm, 43691);
  expect_equal("interpolated rm", reciprocal(65536 + 128).rm, 65408);
  expect_equal("top of range shift", reciprocal(131071).shift, 0);
  expect_equal("top of range rm", reciprocal(131071).rm, 32768);
}

void test_projection() {
  expect_equal("ratio 1.0 at z 0.25", project_component(16384, reciprocal(16384)), 65536);
  expect_equal("ratio 4 saturates", project_component(65536, reciprocal(16384)), 131071);
  expect_equal("ratio -4 saturates", project_component(-65536, reciprocal(16384)), -131072);
  expect_equal("negative ratio floors", project_component(-3, reciprocal(65536)), -3);

  Projection projection;
  const Coordinate c = project({32768, -16384, 65536}, projection);
  expect_true("projection valid", c.valid);
  expect_equal("projection u", c.u, 40960);
  expect_equal("projection v", c.v, 20480);

  projection.focal = 65535;
  projection.center_x = 131071;
  projection.center_y = -131072;
  const Coordinate edge = project({131071, -131072, 65536}, projection);
  expect_equal("coordinate saturates high", edge.u, 131071);
  expect_equal("coordinate saturates low", edge.v, -131072);
  expect_true("projection invalid at z 0", !project({0, 0, 0}, projection).valid);
}

void test_interpolation() {
  expect_equal("vertical negative floors", interpolate_vertical(-5, -6, 16), -6);
  expect_equal("vertical fy 0", interpolate_vertical(100, 200, 0), 100);
  expect_equal("vertical fy 31", interpolate_vertical(100, 200, 31), 196);
  expect_equal("horizontal negative floors", interpolate_horizontal(-1, 0, 1), -1);
  expect_equal("horizontal k 31", interpolate_horizontal(0, 64, 31), 62);
  expect_equal("horizontal k 0", interpolate_horizontal(-77, 5000, 0), -77);
}

void test_filter() {
  const SamplePosition center = sample_position(32, 32);
  expect_equal("center x0", center.x0, 0);
  expect_equal("center fx", center.fx, 0);
  const SamplePosition origin = sample_position(0, -1);
  expect_equal("origin x0", origin.x0, -1);
  expect_equal("origin fx", origin.fx, 32);
  expect_equal("negative y0", origin.y0, -1);
  expect_equal("negative fy", origin.fy, 31);
  const SamplePosition below = sample_position(31, -131072);
  expect_equal("u 31 x0", below.x0, -1);
  expect_equal("u 31 fx", below.fx, 63);
  expect_equal("lowest y0", below.y0, -2049);
  expect_equal("lowest fy", below.fy, 32);

  expect_equal("white", bilinear(255, 255, 255, 255, 37, 11), 255);
  expect_equal("half step", bilinear(0, 255, 0, 255, 32, 0), 128);
  expect_equal("corner weight", bilinear(0, 0, 0, 255, 63, 63), 247);
  expect_equal("vertical half", bilinear(10, 10, 21, 21, 0, 32), 16);
}

void test_texels() {
  Model model;
  std::vector<uint16_t> scene(kWidth * kHeight, 0xFFFF);
  scene[0] = (16 << 11) | (32 << 5) | 1;
  model.set_scene(scene);
  std::vector<uint8_t> alerts(kAlertWidth * kAlertHeight, 2);
  model.set_alerts(alerts);
  std::vector<uint8_t> symbology(kWidth * kHeight, 15);
  model.set_symbology(symbology);

  expect_equal("red expansion", model.texel(kScene, 0, 0, 0), 132);
  expect_equal("green expansion", model.texel(kScene, 1, 0, 0), 130);
  expect_equal("blue expansion", model.texel(kScene, 2, 0, 0), 8);
  expect_equal("white texel", model.texel(kScene, 2, 1023, 767), 255);
  expect_equal("left of source", model.texel(kScene, 0, -1, 0), 0);
  expect_equal("above source", model.texel(kScene, 0, 5, -1), 0);
  expect_equal("right of source", model.texel(kScene, 0, 1024, 0), 0);
  expect_equal("below source", model.texel(kScene, 0, 0, 768), 0);
  expect_equal("symbology x17", model.texel(kSymbology, 0, 3, 3), 255);
  expect_equal("alert x85", model.texel(kAlerts, 1, 255, 191), 170);
  expect_equal("right of alerts", model.texel(kAlerts, 1, 256, 0), 0);
  expect_equal("below alerts", model.texel(kAlerts, 1, 0, 192), 0);
}

void test_blend() {
  expect_equal("over full", blend_over(17, 200, 256), 200);
  expect_equal("over none", blend_over(17, 200, 0), 17);
  expect_equal("over half down", blend_over(255, 0, 128), 128);
  expect_equal("over to white", blend_over(0, 255, 256), 255);
  expect_equal("add saturates", blend_add(200, 255, 256), 255);
  expect_equal("add from black", blend_add(0, 255, 256), 255);
  expect_equal("add at white", blend_add(255, 0, 256), 255);
  expect_equal("add rounds", blend_add(10, 1, 128), 11);
  expect_equal("image tint full", image_color(255, 256), 255);
  expect_equal("image tint zero", image_color(255, 0), 0);
  expect_equal("image tint rounds", image_color(1, 128), 1);
  expect_equal("overlay color full", overlay_color(256), 255);
  expect_equal("overlay color one", overlay_color(1), 1);
  expect_equal("overlay weight full", overlay_weight(255, 256), 255);
  expect_equal("overlay weight zero", overlay_weight(255, 0), 0);
  expect_equal("overlay weight rounds", overlay_weight(1, 128), 1);
}

void test_split() {
  expect_true("x0 two apart joins", !pair_split({10, 5, 0, 0}, {12, 5, 0, 0}));
  expect_true("x0 three apart splits", pair_split({10, 5, 0, 0}, {13, 5, 0, 0}));
  expect_true("x0 three behind splits", pair_split({13, 5, 0, 0}, {10, 5, 0, 0}));
  expect_true("y0 two apart joins", !pair_split({-1, -2, 0, 0}, {-1, 0, 0, 0}));
  expect_true("y0 three apart splits", pair_split({-1, -3, 0, 0}, {-1, 0, 0, 0}));
}

// REGISTERS AND FILES

void test_registers() {
  Model model;
  model.write_register(0x0111, 0x3FFC0);
  expect_equal("PROJ_CX sign", model.registers().projection.center_x, -64);
  model.write_register(0x010A, (256u << 18) | (1u << 9) | 128u);
  expect_equal("TINT red", model.registers().tint[2][0], 128);
  expect_equal("TINT green", model.registers().tint[2][1], 1);
  expect_equal("TINT blue", model.registers().tint[2][2], 256);
  model.write_register(0x0103, 0xFFFFFFFF);
  model.write_register(0x0102, 0xFFFFFFF8);
  expect_equal("LAYER_CTRL reserved bits", model.registers().layer_ctrl[2], 0);

  model.write_register(0x1000 + 0x1000 * 4 + 4 * 824, 0x3FFFF);
  model.write_register(0x1000 + 0x1000 * 4 + 4 * 824 + 1, 5);
  expect_equal("node held until dz", model.node(4, 824).dx, 0);
  model.write_register(0x1000 + 0x1000 * 4 + 4 * 824 + 2, 0x10000);
  expect_equal("node dx", model.node(4, 824).dx, -1);
  expect_equal("node dy", model.node(4, 824).dy, 5);
  expect_equal("node dz", model.node(4, 824).dz, 65536);

  model.write_register(0x8000 + 2 * 9, 0x0000000E);
  expect_equal("alert held until high half", model.texel(kAlerts, 0, 32 + 1, 1), 0);
  model.write_register(0x8000 + 2 * 9 + 1, 0xC0000000);
  expect_equal("alert texel 1 of word 9", model.texel(kAlerts, 0, 32 + 1, 1), 255);
  expect_equal("alert texel 0 of word 9", model.texel(kAlerts, 0, 32, 1), 170);
  expect_equal("alert texel 31 of word 9", model.texel(kAlerts, 0, 63, 1), 255);

  model.write_register(0x0104, 257);
  expect_equal("ALPHA above 256 stored as 256", model.registers().alpha[0], 256);
  model.write_register(0x0108, (511u << 18) | (256u << 9) | 300u);
  expect_equal("TINT red above 256 stored as 256", model.registers().tint[0][0], 256);
  expect_equal("TINT blue above 256 stored as 256", model.registers().tint[0][2], 256);
  expect_equal("alert world bit reads 0", model.registers().layer_ctrl[3], 5);
  model.write_register(0x0200, 0);
  model.write_register(0x1003, 0x3FFFF);
  model.write_register(0x1000 + 4 * 825 + 2, 0x3FFFF);
  expect_equal("fourth mesh word ignored", model.node(0, 0).dz, 0);
  expect_equal("node beyond 824 ignored", model.node(0, 824).dz, 0);
  expect_throw("TEST_VLINES 0", [&] { model.write_register(0x0007, 0); });
}

void test_files() {
  const auto poses = write_file("poses.txt", "7 65536 0 0 0 65536 0 0 0 65536\n");
  expect_equal("pose parsed", load_poses(poses).at(7).r[4], 65536);
  const auto repeated = write_file("repeated.txt", "1 0 0 0 0 0 0 0 0 0\n1 0 0 0 0 0 0 0 0 0\n");
  expect_throw("pose serial repeated", [&] { load_poses(repeated); });
  const auto short_pose = write_file("short.txt", "1 0 0 0 0 0 0 0 0\n");
  expect_throw("pose short line", [&] { load_poses(short_pose); });

  const auto schedule = write_file("schedule.txt", "1 4 1 2\n0 3 0 0\n");
  const auto entries = load_schedule(schedule, 2);
  expect_equal("schedule serial", entries[1].pose_serial, 4);
  expect_equal("schedule world", entries[1].masks.world_masked, 1);
  expect_equal("schedule mask", entries[1].masks.layer_mask, 2);
  expect_throw("schedule line missing", [&] { load_schedule(schedule, 3); });
  const auto bad = write_file("bad.txt", "0 3 0 x\n");
  expect_throw("schedule unparsed", [&] { load_schedule(bad, 1); });

  Model model;
  const auto regs = write_file("regs.txt", "0110 0x8000\n");
  model.load_registers(regs);
  expect_equal("regs hexadecimal", model.registers().projection.focal, 0x8000);
  const auto wrong = write_file("wrong.txt", "0110\n");
  expect_throw("regs short line", [&] { model.load_registers(wrong); });
}

// RENDERED CASES

void test_identity_render() {
  Model model;
  std::mt19937 random(5);
  std::vector<uint16_t> scene(kWidth * kHeight);
  for (auto& texel : scene) texel = static_cast<uint16_t>(random());
  model.set_scene(scene);
  flat_mesh(model, 0);

  int mismatches = 0;
  for (int eye = 0; eye < kEyes; ++eye)
    for (int y = 0; y < kHeight; y += 7) {
      const Line line = model.render_line(eye, y, Pose::identity(), {});
      for (int x = 0; x < kWidth; ++x)
        mismatches += line[x].red != model.texel(kScene, 0, x, y) ||
                      line[x].green != model.texel(kScene, 1, x, y) ||
                      line[x].blue != model.texel(kScene, 2, x, y);
    }
  expect_equal("flat mesh returns the source", mismatches, 0);

  flat_mesh(model, 32);
  mismatches = 0;
  for (int y = 3; y < kHeight; y += 11) {
    const Line line = model.render_line(1, y, Pose::identity(), {});
    for (int x = 0; x < kWidth; ++x) {
      const int want = (model.texel(kScene, 1, x, y) + model.texel(kScene, 1, x + 1, y) + 1) >> 1;
      mismatches += line[x].green != want;
    }
  }
  expect_equal("half texel shift averages", mismatches, 0);
}

void test_blend_render() {
  Model model;
  model.set_scene(std::vector<uint16_t>(kWidth * kHeight, 200 >> 3 << 11));
  model.set_sensor(std::vector<uint8_t>(kWidth * kHeight, 100));
  model.set_symbology(std::vector<uint8_t>(kWidth * kHeight, 15));
  model.set_alerts(std::vector<uint8_t>(kAlertWidth * kAlertHeight, 1));
  flat_mesh(model, 0);
  model.write_register(0x0100, 0x3);
  model.write_register(0x0101, 0x7);
  model.write_register(0x0102, 0x1);
  model.write_register(0x0103, 0x7);  // world bit set, which alerts ignore
  model.write_register(0x0108, (256u << 18) | (256u << 9) | 128u);
  model.write_register(0x0105, 128);
  model.write_register(0x0106, 192);
  model.write_register(0x010B, 64);

  const Line full = model.render_line(0, 100, Pose::identity(), {});
  expect_equal("four layers red", full[100].red, 250);
  expect_equal("four layers red elsewhere", full[500].red, 250);

  const Line world = model.render_line(1, 300, Pose::identity(), {true, 0});
  expect_equal("world layers masked", world[700].red, 211);

  const Line masked = model.render_line(1, 300, Pose::identity(), {false, 0x4});
  expect_equal("symbology masked", masked[700].red, 174);

  model.set_node(0, 5 * kMeshColumns + 10, {0, 0, 16383});
  LineTrace trace;
  const Line hole = model.render_line(0, 5 * 32 + 3, Pose::identity(), {false, 0xE}, &trace);
  expect_equal("invalid node samples 0", hole[10 * 32 + 5].red, 0);
  expect_equal("invalid node left cell", hole[9 * 32].red, 0);
  expect_equal("valid beyond the cell", hole[11 * 32].red, 103);
  expect_true("trace marks the pixel invalid", !trace.pixels[0][10 * 32 + 5].rotated.valid);
}

void test_split_render() {
  Model model;
  model.set_scene(std::vector<uint16_t>(kWidth * kHeight, 0));
  LineTrace trace;
  flat_mesh(model, 0, 3);
  model.render_line(0, 40, Pose::identity(), {}, &trace);
  expect_equal("three texels a pixel splits every pair", trace.splits, 1536);
  flat_mesh(model, 0, 2);
  model.render_line(0, 40, Pose::identity(), {}, &trace);
  expect_equal("two texels a pixel joins every pair", trace.splits, 0);
  model.render_line(0, 40, Pose::identity(), {false, 1}, &trace);
  expect_equal("masked layer needs no window", trace.splits, 0);
}

}  // namespace

int main(int argc, char** argv) {
  if (argc > 1) scratch = argv[1];
  const std::pair<const char*, void (*)()> groups[] = {
      {"shifts", test_shifts},         {"rotation", test_rotation},
      {"reciprocal", test_reciprocal}, {"projection", test_projection},
      {"interpolation", test_interpolation}, {"filter", test_filter},
      {"texels", test_texels},         {"blend", test_blend},
      {"split", test_split},           {"registers", test_registers},
      {"files", test_files},           {"identity render", test_identity_render},
      {"blend render", test_blend_render}, {"split render", test_split_render},
  };
  for (const auto& group : groups) {
    try {
      group.second();
    } catch (const std::exception& error) {
      ++failed;
      std::cout << "FAIL " << group.first << ": " << error.what() << '\n';
    }
  }
  std::cout << "model unit tests: " << passed << " passed, " << failed << " failed\n";
  return failed ? 1 : 0;
}
