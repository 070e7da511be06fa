// Self-test of the line check: lines rendered under a known schedule must be found again, and a
// build against a mutant model must fail to match them.
#include <cstdio>
#include <fstream>
#include <string>
#include <vector>

#include "reference.h"

namespace {

constexpr double kLinePs = 1344 * 1e6 / 65.0;

struct Truth {
    int eye, line;
    int64_t frame;
    int serial;
    bool world_masked;
    unsigned layer_mask;
    uint64_t start_ps;
};

}  // namespace

int main(int argc, char** argv) {
    std::string mode = argc > 1 ? argv[1] : "";
    std::string case_dir = argc > 2 ? argv[2] : "tests/cases/tb/base";
    std::string file = argc > 3 ? argv[3] : "build/tb/refcheck/lines.bin";
    if (mode != "--write" && mode != "--check") {
        std::printf("usage: refcheck --write|--check CASE FILE\n");
        return 2;
    }

    // REFERENCE AS THE HARNESS SETS IT UP
    CaseSettings settings;
    std::vector<RegisterWrite> regs;
    std::vector<picture::Node> nodes;
    if (!settings.load(case_dir + "/case.txt") || !load_register_writes(case_dir + "/regs.txt", regs) ||
        !load_mesh_file(case_dir + "/meshes.txt", nodes)) {
        std::printf("FAIL cannot read the case %s\n0 passed, 1 failed\n", case_dir.c_str());
        return 1;
    }
    unsigned vlines = static_cast<unsigned>(settings.number("vlines", 32));
    Reference reference;
    reference.set_pattern(settings.text("scene_pattern", "noise"));
    reference.set_source_lines(vlines);
    reference.base().write_register(0x0007, vlines);
    for (const auto& w : regs) reference.base().write_register(w.address, w.value);
    for (int mesh = 0; mesh < 6; ++mesh)
        for (unsigned k = 0; k < 33 * 2; ++k) reference.base().set_node(mesh, k, nodes[mesh * 825 + k]);
    std::vector<uint64_t> alerts = alert_pattern(static_cast<unsigned>(settings.number("alert_rows", 0)));
    for (size_t i = 0; i < alerts.size(); ++i) {
        reference.base().write_register(0x8000 + 2 * i, static_cast<uint32_t>(alerts[i]));
        reference.base().write_register(0x8000 + 2 * i + 1, static_cast<uint32_t>(alerts[i] >> 32));
    }

    // SCHEDULE
    // Four source frames of 70 lines, poses every millisecond, three output frames, one of them with
    // the scene masked on its first lines and one with the world layers masked on a few lines.
    double frame_ps = (vlines + 38) * kLinePs;
    for (uint64_t f = 0; f < 6; ++f) reference.frame_sent(f, static_cast<uint64_t>((f + 1) * frame_ps));
    for (unsigned serial = 1; serial <= 12; ++serial) {
        CommittedPose pose;
        pose.serial = serial;
        pose.commit_ps = static_cast<uint64_t>(serial * 1e9);
        pose.pose = pose_at(serial * 1e-3, settings.number("pose_rate_dps", 300), settings.number("pose_tilt_deg", 30),
                            settings.number("pose_amplitude_deg", 1.0));
        reference.pose_committed(pose);
    }
    std::vector<Truth> truth;
    for (int out = 0; out < 3; ++out)
        for (int line = 0; line < static_cast<int>(vlines); ++line) {
            uint64_t start = static_cast<uint64_t>((out + 3) * frame_ps + (line + 38) * kLinePs);
            int serial = static_cast<int>(start / 1e9 - 0.3);
            for (int eye = 0; eye < 2; ++eye) {
                Truth t{eye, line, out + 1, serial, false, 6u, start};
                if (out == 0 && line < 5) t.frame = -1, t.layer_mask |= 1;
                if (out == 2 && line >= 10 && line < 13) t.world_masked = true, t.serial = -1;
                truth.push_back(t);
            }
        }

    if (mode == "--write") {
        std::ofstream out(file, std::ios::binary);
        picture::Model scenes[3];
        for (const Truth& t : truth) {
            picture::LineMasks masks;
            masks.world_masked = t.world_masked;
            masks.layer_mask = t.layer_mask;
            const CommittedPose* pose = reference.pose_by_serial(t.serial < 0 ? 1 : t.serial, UINT64_MAX);
            std::vector<uint32_t> pixels(picture::kWidth);
            LineFinding unused;
            // Render through the reference so that the frame's scene is set up the same way.
            picture::Model model = reference.base();
            if (t.frame >= 0) {
                std::vector<uint16_t> rgb565(static_cast<size_t>(picture::kWidth) * picture::kHeight, 0);
                for (unsigned y = 0; y < vlines; ++y)
                    for (unsigned x = 0; x < static_cast<unsigned>(picture::kWidth); ++x) {
                        uint32_t rgb = scene_pixel(settings.text("scene_pattern", "noise"), t.frame, x, y);
                        rgb565[y * picture::kWidth + x] =
                            static_cast<uint16_t>(((rgb >> 19) & 0x1F) << 11 | ((rgb >> 10) & 0x3F) << 5 | ((rgb >> 3) & 0x1F));
                    }
                model.set_scene(rgb565);
            }
            picture::Line line = model.render_line(t.eye, t.line, pose->pose, masks);
            for (int x = 0; x < picture::kWidth; ++x)
                pixels[x] = static_cast<uint32_t>(line[x].red) << 16 | line[x].green << 8 | line[x].blue;
            out.write(reinterpret_cast<const char*>(pixels.data()), pixels.size() * sizeof(uint32_t));
        }
        std::printf("wrote %zu lines to %s\n", truth.size(), file.c_str());
        return out ? 0 : 1;
    }

    // CHECK
    std::ifstream in(file, std::ios::binary);
    if (!in) {
        std::printf("FAIL cannot read %s\n0 passed, 1 failed\n", file.c_str());
        return 1;
    }
    unsigned matched = 0, found_right = 0, lines = 0, ambiguous = 0;
    int64_t preferred_frame = -1;
    int preferred_serial = -1;
    bool preferred_world = false, preferred_scene = true;
    for (const Truth& t : truth) {
        std::vector<uint32_t> pixels(picture::kWidth);
        in.read(reinterpret_cast<char*>(pixels.data()), pixels.size() * sizeof(uint32_t));
        LineFinding f = reference.check(t.eye, t.line, pixels, t.start_ps, t.start_ps + 15000000, preferred_frame,
                                        preferred_serial, preferred_world, preferred_scene);
        ++lines;
        if (f.matched) {
            ++matched;
            bool right = (f.frame_ambiguous || f.source_frame == t.frame) && f.world_masked == t.world_masked &&
                         (f.pose_ambiguous || t.world_masked || f.serial == t.serial);
            ambiguous += f.frame_ambiguous || f.pose_ambiguous;
            found_right += right;
            if (!right)
                std::printf("  eye %d line %d: found frame %lld serial %d, was frame %lld serial %d\n", t.eye, t.line,
                            (long long)f.source_frame, f.serial, (long long)t.frame, t.serial);
            if (!f.frame_ambiguous) preferred_frame = f.source_frame;
            if (!f.pose_ambiguous) preferred_serial = f.serial;
            preferred_world = f.world_masked;
            preferred_scene = f.source_frame < 0;
        }
    }
    bool pass = matched == lines && found_right == lines;
    std::printf("%u lines, %u matched, %u with the schedule they were rendered with (%u partly ambiguous), "
                "%llu renders\n", lines, matched, found_right, ambiguous, (unsigned long long)reference.renders);
    std::printf("%s line check finds the schedule of every line\n", pass ? "PASS" : "FAIL");
    std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
    return pass ? 0 : 1;
}
