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
    LayerFrames frames;
    int serial;
    bool world_masked;
    uint64_t start_ps;
};

// The model with the given frames loaded, built without the reference's own frame store.
picture::Model truth_model(const picture::Model& base, const LayerFrames& frames, unsigned vlines,
                           const std::string patterns[3]) {
    picture::Model model = base;
    auto frame_of = [&](const LayerFrame& f, unsigned y) { return static_cast<int>(y) < f.split ? f.frame + 1 : f.frame; };
    size_t size = static_cast<size_t>(picture::kWidth) * picture::kHeight;
    if (frames[0].shown()) {
        std::vector<uint16_t> rgb565(size, 0);
        for (unsigned y = 0; y < vlines; ++y)
            for (unsigned x = 0; x < static_cast<unsigned>(picture::kWidth); ++x) {
                uint32_t rgb = scene_pixel(patterns[0], frame_of(frames[0], y), x, y);
                rgb565[y * picture::kWidth + x] =
                    static_cast<uint16_t>(((rgb >> 19) & 0x1F) << 11 | ((rgb >> 10) & 0x3F) << 5 | ((rgb >> 3) & 0x1F));
            }
        model.set_scene(rgb565);
    }
    if (frames[1].shown()) {
        std::vector<uint8_t> texels(size, 0);
        for (unsigned y = 0; y < vlines; ++y)
            for (unsigned x = 0; x < static_cast<unsigned>(picture::kWidth); ++x)
                texels[y * picture::kWidth + x] = sensor_pixel(patterns[1], frame_of(frames[1], y), x, y);
        model.set_sensor(texels);
    }
    if (frames[2].shown()) {
        std::vector<uint8_t> texels(size, 0);
        for (unsigned y = 0; y < vlines; ++y)
            for (unsigned x = 0; x < static_cast<unsigned>(picture::kWidth); ++x)
                texels[y * picture::kWidth + x] = symbol_pixel(patterns[2], frame_of(frames[2], y), x, y);
        model.set_symbology(texels);
    }
    return model;
}

}  // namespace

int main(int argc, char** argv) {
    std::string mode = argc > 1 ? argv[1] : "";
    std::string case_dir = argc > 2 ? argv[2] : "tests/cases/tb/base";
    std::string file = argc > 3 ? argv[3] : "build/tb/refcheck/lines.bin";
    std::string planted = argc > 4 ? argv[4] : "";
    if (mode != "--write" && mode != "--check") {
        std::printf("usage: refcheck --write|--check CASE FILE [origin|frame]\n");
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
    std::string patterns[3] = {settings.text("scene_pattern", "noise"), settings.text("sensor_pattern", "noise"),
                               settings.text("symbol_pattern", "noise")};
    Reference reference;
    if (!planted.empty()) reference.plant_ring(planted);
    for (int layer = 0; layer < kStored; ++layer) reference.set_pattern(layer, patterns[layer]);
    reference.set_source_lines(vlines);
    reference.base().write_register(0x0007, vlines);
    for (const auto& w : regs) reference.base().write_register(w.address, w.value);
    for (int mesh = 0; mesh < 6; ++mesh)
        for (unsigned k = 0; k < 33 * 2; ++k) reference.base().set_node(mesh, k, nodes[mesh * 825 + k]);
    std::vector<uint64_t> alerts;
    std::string error;
    if (load_alert_words(case_dir + "/alerts.pgm", alerts, error)) reference.base().load_alerts(case_dir + "/alerts.pgm");

    // SCHEDULE
    // Six frames of each source, each source a third of a frame behind the one before, poses every
    // millisecond, three output frames. The scene is masked on the first lines of the first frame,
    // the sensor on a few lines of the second, the world layers on a few lines of the third. The
    // third shows two ring buffers: the symbology's from row 10 of the frame it returned in, and the
    // sensor's, which returned in the last lines of frame 3, from row 4 of frame 4.
    double frame_ps = (vlines + 38) * kLinePs;
    for (uint64_t f = 0; f < 6; ++f)
        for (int layer = 0; layer < kStored; ++layer)
            reference.frame_sent(layer, f, static_cast<uint64_t>((f + 1 + layer / 3.0) * frame_ps));
    reference.source_returned(2, 2, 10, static_cast<uint64_t>(2.9 * frame_ps));
    reference.ring_published(2, vlines - 10, static_cast<uint64_t>(4.0 * frame_ps));
    reference.source_returned(1, 3, vlines - 2, static_cast<uint64_t>(3.5 * frame_ps));
    reference.ring_published(1, vlines - 4, static_cast<uint64_t>(4.6 * frame_ps));
    for (unsigned serial = 1; serial <= 12; ++serial) {
        CommittedPose pose;
        pose.serial = serial;
        pose.commit_ps = static_cast<uint64_t>(serial * 1e9);
        pose.pose = pose_at(serial * 1e-3, settings.number("pose_rate_dps", 300), settings.number("pose_tilt_deg", 30),
                            settings.number("pose_amplitude_deg", 1.0));
        reference.pose_committed(pose);
    }
    unsigned shown = reference.stored_layers_shown();
    std::vector<Truth> truth;
    for (int out = 0; out < 3; ++out)
        for (int line = 0; line < static_cast<int>(vlines); ++line) {
            uint64_t start = static_cast<uint64_t>((out + 3) * frame_ps + (line + 38) * kLinePs);
            int serial = static_cast<int>(start / 1e9 - 0.3);
            for (int eye = 0; eye < 2; ++eye) {
                Truth t{eye, line, {}, serial, false, start};
                t.frames[0] = LayerFrame{out + 1, 0};
                t.frames[1] = out == 2 ? LayerFrame{4, 4} : LayerFrame{out + 1, 0};
                t.frames[2] = out == 2 ? LayerFrame{2, 10} : LayerFrame{out, 0};
                if (out == 0 && line < 5) t.frames[0] = LayerFrame{};
                if (out == 1 && line >= 3 && line < 9) t.frames[1] = LayerFrame{};
                if (out == 2 && line >= 10 && line < 13) t.world_masked = true, t.serial = -1;
                for (int layer = 0; layer < kStored; ++layer)
                    if (!(shown >> layer & 1)) t.frames[layer] = LayerFrame{};
                truth.push_back(t);
            }
        }

    if (mode == "--write") {
        std::ofstream out(file, std::ios::binary);
        for (const Truth& t : truth) {
            picture::LineMasks masks;
            masks.world_masked = t.world_masked;
            for (int layer = 0; layer < kStored; ++layer)
                if (!t.frames[layer].shown()) masks.layer_mask |= 1u << layer;
            const CommittedPose* pose = reference.pose_by_serial(t.serial < 0 ? 1 : t.serial, UINT64_MAX);
            picture::Model model = truth_model(reference.base(), t.frames, vlines, patterns);
            picture::Line line = model.render_line(t.eye, t.line, pose->pose, masks);
            std::vector<uint32_t> pixels(picture::kWidth);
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
    Preferred preferred;
    for (const Truth& t : truth) {
        std::vector<uint32_t> pixels(picture::kWidth);
        in.read(reinterpret_cast<char*>(pixels.data()), pixels.size() * sizeof(uint32_t));
        LineFinding f = reference.check(t.eye, t.line, pixels, t.start_ps, preferred);
        ++lines;
        if (!f.matched || f.missing) continue;
        ++matched;
        bool right = f.world_masked == t.world_masked && (f.pose_ambiguous || t.world_masked || f.serial == t.serial);
        bool any_ambiguous = f.pose_ambiguous;
        for (int layer = 0; layer < kStored; ++layer) {
            bool mask_right = f.mask_ambiguous[layer] || f.frames[layer].shown() == t.frames[layer].shown();
            bool frame_right = f.frame_ambiguous[layer] || !f.frames[layer].shown() || !t.frames[layer].shown() ||
                               f.frames[layer] == t.frames[layer];
            right &= mask_right && frame_right;
            any_ambiguous |= f.frame_ambiguous[layer] || f.mask_ambiguous[layer];
        }
        ambiguous += any_ambiguous;
        found_right += right;
        if (!right)
            std::printf("  eye %d line %d: found %s %s %s serial %d, was %s %s %s serial %d\n", t.eye, t.line,
                        f.frames[0].text().c_str(), f.frames[1].text().c_str(), f.frames[2].text().c_str(), f.serial,
                        t.frames[0].text().c_str(), t.frames[1].text().c_str(), t.frames[2].text().c_str(), t.serial);
        for (int layer = 0; layer < kStored; ++layer)
            if (!f.frame_ambiguous[layer] || !f.mask_ambiguous[layer]) preferred.frames[layer] = f.frames[layer];
        if (!f.pose_ambiguous) preferred.serial = f.serial;
        preferred.world_masked = f.world_masked;
    }
    bool pass = matched == lines && found_right == lines;
    std::printf("%u lines, %u matched, %u with the schedule they were rendered with (%u partly ambiguous), "
                "%llu renders\n", lines, matched, found_right, ambiguous, (unsigned long long)reference.renders);
    std::printf("%s line check finds the schedule of every line\n", pass ? "PASS" : "FAIL");
    std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
    return pass ? 0 : 1;
}
