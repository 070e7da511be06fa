// Top-level testbench of hmd_top: board, scene, host, SDRAMs and panels, checked against the picture model.
#include <algorithm>
#include <chrono>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <string>
#include <vector>

#include "ports.h"
#include "reference.h"
#include "sdram_model.h"
#include "spi_master.h"
#include "verilated.h"
#include "verilated_syms.h"
#include "video.h"

namespace {

constexpr uint64_t kNs = 1000;
constexpr uint64_t kUs = 1000000;
constexpr uint64_t kMs = 1000000000;
constexpr double kPixelPs = 1e6 / 65.0;
constexpr double kLinePs = 1344 * kPixelPs;
constexpr uint32_t kId = 0x484D4401;

// CHECK LIST
struct Checks {
    struct Item {
        std::string name;
        bool pass = true;
        std::string detail;
        unsigned count = 0;
    };
    std::vector<Item> items;
    Item& item(const std::string& name) {
        for (auto& i : items)
            if (i.name == name) return i;
        items.push_back({name});
        return items.back();
    }
    void fail(const std::string& name, const std::string& detail) {
        Item& i = item(name);
        if (i.count++ < 10) std::printf("CHECK FAIL %s: %s\n", name.c_str(), detail.c_str());
        if (i.pass) i.detail = detail;
        i.pass = false;
    }
    void pass(const std::string& name, const std::string& detail = "") {
        Item& i = item(name);
        if (i.pass && !detail.empty()) i.detail = detail;
    }
};

struct Timers {
    std::multimap<uint64_t, std::function<void()>> events;
    void at(uint64_t t, std::function<void()> f) { events.emplace(t, std::move(f)); }
    uint64_t next() const { return events.empty() ? UINT64_MAX : events.begin()->first; }
};

int32_t signed18(uint32_t v) {
    v &= 0x3FFFF;
    return v & 0x20000 ? static_cast<int32_t>(v) - (1 << 18) : static_cast<int32_t>(v);
}

}  // namespace

int main(int argc, char** argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    auto wall_start = std::chrono::steady_clock::now();

    // OPTIONS
    std::string case_dir = "tests/cases/tb/base", out_dir = "build/tb";
    int vlines_override = -1, frames_override = -1, built_override = -1;
    bool audit = false;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        if (a == "--case" && i + 1 < argc) case_dir = argv[++i];
        else if (a == "--out" && i + 1 < argc) out_dir = argv[++i];
        else if (a == "--vlines" && i + 1 < argc) vlines_override = std::atoi(argv[++i]);
        else if (a == "--frames" && i + 1 < argc) frames_override = std::atoi(argv[++i]);
        else if (a == "--built" && i + 1 < argc) built_override = static_cast<int>(std::strtol(argv[++i], nullptr, 0));
        else if (a == "--audit") audit = true;
    }
    CaseSettings settings;
    Checks checks;
    if (!settings.load(case_dir + "/case.txt")) {
        std::printf("FAIL cannot read %s/case.txt\n0 passed, 1 failed\n", case_dir.c_str());
        return 1;
    }
    unsigned vlines = vlines_override > 0 ? vlines_override : static_cast<unsigned>(settings.number("vlines", 32));
    unsigned frames_to_check = frames_override > 0 ? frames_override : static_cast<unsigned>(settings.number("frames", 3));
    unsigned mesh_rows = std::min(25u, static_cast<unsigned>(settings.number("mesh_rows", (vlines + 31) / 32 + 1)));
    std::string name = case_dir.substr(case_dir.find_last_of('/') + 1);
    std::printf("case %s: %u active lines, %u frames checked, mesh rows 0 to %u loaded\n", name.c_str(), vlines,
                frames_to_check, mesh_rows - 1);

    // REFERENCE
    Reference reference;
    reference.set_pattern(settings.text("scene_pattern", "noise"));
    reference.set_source_lines(vlines);
    std::vector<RegisterWrite> regs;
    std::vector<picture::Node> nodes;
    if (!load_register_writes(case_dir + "/regs.txt", regs) || !load_mesh_file(case_dir + "/meshes.txt", nodes)) {
        std::printf("FAIL cannot read regs.txt or meshes.txt of %s\n0 passed, 1 failed\n", case_dir.c_str());
        return 1;
    }
    // Layers the design builds, for debugging a design that lacks some; a run with it is no pass.
    if (built_override >= 0) {
        reference.base().set_built(static_cast<unsigned>(built_override));
        std::printf("model renders only the layers of mask 0x%x\n", built_override);
    }
    reference.base().write_register(0x0007, vlines);
    for (const auto& w : regs) reference.base().write_register(w.address, w.value);
    for (int mesh = 0; mesh < 6; ++mesh)
        for (unsigned k = 0; k < 33 * mesh_rows; ++k) reference.base().set_node(mesh, k, nodes[mesh * 825 + k]);
    std::vector<uint64_t> alert_words = alert_pattern(static_cast<unsigned>(settings.number("alert_rows", 0)));
    for (size_t i = 0; i < alert_words.size(); ++i) {
        reference.base().write_register(0x8000 + 2 * i, static_cast<uint32_t>(alert_words[i]));
        reference.base().write_register(0x8000 + 2 * i + 1, static_cast<uint32_t>(alert_words[i] >> 32));
    }

    // DESIGN
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vhmd_top>(context.get(), "TOP");
    if (context->timeprecision() != -12) {
        std::printf("FAIL time precision is 1e%d s, expected 1 ps\n0 passed, 1 failed\n", context->timeprecision());
        return 1;
    }

    // BOARD CLOCKS
    DriftClock osc_clock;
    osc_clock.nominal_ps = kPixelPs;
    osc_clock.offset_ppm = settings.number("osc_ppm", 30);
    osc_clock.wander_ppm = settings.number("osc_wander_ppm", 20);
    osc_clock.wander_period_ps = 2.1e9;
    bool osc_level = false;
    double osc_next = 2000;

    VideoTiming timing;
    timing.v_active = vlines;
    DriftClock scene_clock;
    scene_clock.offset_ppm = settings.number("scene_ppm", -60);
    scene_clock.wander_ppm = settings.number("scene_wander_ppm", 40);
    scene_clock.wander_period_ps = 3.3e9;
    std::string pattern = settings.text("scene_pattern", "noise");
    LvdsSource scene(timing, scene_clock,
                     [&](uint64_t frame, unsigned x, unsigned y) { return scene_pixel(pattern, frame, x, y); });
    scene.on_frame_end = [&](uint64_t frame, uint64_t t) { reference.frame_sent(frame, t); };

    // SDRAM AUDIT (debugging)
    // Half a millisecond after a source frame ends, every scene tile of each buffer is compared
    // with that frame, read through the SDRAM models' backdoor.
    SdramModel* parts[2] = {nullptr, nullptr};
    auto tile_word = [&](uint64_t frame, int i, int j, int w) {
        uint32_t word = 0;
        for (int half = 0; half < 2; ++half) {
            int n = 2 * w + half, o = i % 4;
            int x = 4 * i + n % 4, y = 4 * j - o + n / 4;
            uint32_t texel = 0;
            if (y >= 0 && y < static_cast<int>(vlines)) {
                uint32_t rgb = scene_pixel(pattern, frame, x, y);
                texel = ((rgb >> 19) & 0x1F) << 11 | ((rgb >> 10) & 0x3F) << 5 | ((rgb >> 3) & 0x1F);
            }
            word |= texel << (16 * half);
        }
        return word;
    };
    auto tile_at = [&](int buffer, int i, int j, int w) {
        int part = (i + (i >> 2) + j) & 1;
        unsigned bank = (i >> 2) & 3, row = buffer * 193 + j, column = (((i >> 4) << 1) | ((i >> 1) & 1)) * 8 + w;
        return parts[part]->peek(bank, row, column);
    };
    auto audit_frame = [&](uint64_t frame) {
        for (int buffer = 0; buffer < 3; ++buffer) {
            unsigned tiles = 0, good = 0, shown = 0;
            for (int j = 0; j <= 192; ++j)
                for (int i = 0; i < 256; ++i) {
                    int o = i % 4;
                    if (4 * j - o > static_cast<int>(vlines) - 1 || 4 * j - o + 3 < 0) continue;
                    ++tiles;
                    bool same = true;
                    for (int w = 0; w < 8 && same; ++w) same = tile_at(buffer, i, j, w) == tile_word(frame, i, j, w);
                    if (same) { ++good; continue; }
                    if (shown++ >= 6 || good + 40 < tiles / 2) continue;
                    std::string found;
                    for (int64_t f = static_cast<int64_t>(frame); f >= static_cast<int64_t>(frame) - 3 && f >= 0; --f)
                        for (int di = -2; di <= 2; ++di)
                            for (int dj = -2; dj <= 2; ++dj) {
                                bool match = true;
                                for (int w = 0; w < 8 && match; ++w)
                                    match = tile_at(buffer, i, j, w) == tile_word(f, i + di, j + dj, w);
                                if (match) found += " frame " + std::to_string(f) + " tile (" + std::to_string(i + di) +
                                                    "," + std::to_string(j + dj) + ")";
                            }
                    std::printf("audit: buffer %d tile (%d,%d) part %d holds%s\n", buffer, i, j,
                                (i + (i >> 2) + j) & 1, found.empty() ? " nothing known" : found.c_str());
                }
            std::printf("audit: frame %llu, buffer %d: %u of %u tiles\n", (unsigned long long)frame, buffer, good,
                        tiles);
        }
    };
    uint64_t scene_restart_ps = UINT64_MAX, scene_stop_ps = UINT64_MAX;

    DriftClock sck_clock;
    sck_clock.nominal_ps = 1e6 / settings.number("spi_mhz", 9.9);
    sck_clock.offset_ppm = 200;
    sck_clock.wander_ppm = 300;
    sck_clock.wander_period_ps = 0.7e9;
    SpiMaster spi(sck_clock);

    SdramTiming sdram_timing;
    SdramModel sdram_a("sdram A", sdram_timing), sdram_b("sdram B", sdram_timing);
    parts[0] = &sdram_a;
    parts[1] = &sdram_b;
    // Round trip from the clock ball to the data balls: output buffer, traces and input buffer (assumed).
    uint64_t round_trip_ps = static_cast<uint64_t>(settings.number("sdram_round_trip_ns", 3.0) * kNs);

    LvdsReceiver left("left panel", timing), right("right panel", timing);
    Timers timers;
    if (audit)
        scene.on_frame_end = [&](uint64_t frame, uint64_t t) {
            reference.frame_sent(frame, t);
            timers.at(t + 500 * kUs, [&, frame]() { audit_frame(frame); });
        };

    // STATE
    uint64_t now = 0;
    bool finished = false;
    bool config_done = false;
    uint64_t config_done_ps = UINT64_MAX;
    uint64_t check_from_ps = UINT64_MAX;
    unsigned frames_checked = 0, lines_checked = 0, lines_matched = 0, lines_black = 0;
    bool final_read_queued = false;
    int64_t left_frame_index = -1;
    std::map<uint64_t, uint64_t> output_frame_start;  // output frame -> line 0 start
    std::vector<uint32_t> final_registers;
    uint64_t board_reset_until = 0;

    // DOMAIN RESET STATE
    // The pins reset every domain together, so a reset of one domain alone is forced on its
    // synchronizer: the three chains are written to ones before every evaluation for a number of
    // that domain's clocks and then left to shift out as after a release.
    struct DomainReset {
        std::string domain;
        uint8_t* chains[3] = {nullptr, nullptr, nullptr};  // first instance, whose vote ends the reset
        std::vector<uint8_t*> held;
        const uint8_t* clock = nullptr;
        bool holding = false, clock_level = false, in_reset = false;
        unsigned clocks = 0, hold_clocks = 0, frames_after = 0;
        uint64_t assert_ps = UINT64_MAX, release_ps = UINT64_MAX, end_ps = UINT64_MAX;
        uint64_t first_picture_ps = UINT64_MAX;
        double allowed_ms = 0;
        unsigned black_lines = 0;
        bool voted() const {
            auto bit = [&](int i) { return (*chains[i] >> 2) & 1; };
            return (bit(0) & bit(1)) | (bit(1) & bit(2)) | (bit(0) & bit(2));
        }
        bool window(uint64_t t) const {
            return t >= assert_ps && (end_ps == UINT64_MAX || t < end_ps + static_cast<uint64_t>(allowed_ms * kMs));
        }
    } domain;
    domain.domain = settings.text("domain_reset", "");
    std::FILE* line_log = std::fopen((out_dir + "/lines.txt").c_str(), "w");
    std::FILE* schedule_log = std::fopen((out_dir + "/schedule.txt").c_str(), "w");
    std::FILE* explain_log = std::fopen((out_dir + "/mismatches.txt").c_str(), "w");
    unsigned explained = 0;

    // HOST TRAFFIC
    auto queue_config = [&](uint64_t not_before, bool with_meshes) {
        SpiTransfer id = spi_read(0x0000, 1);
        id.not_before_ps = not_before;
        id.label = "ID";
        id.done = [&](const SpiTransfer& t) {
            if (t.read_word(0) != kId) {
                char text[64];
                std::snprintf(text, sizeof text, "read 0x%08x", t.read_word(0));
                checks.fail("host port reads ID", text);
            } else {
                checks.pass("host port reads ID");
            }
        };
        spi.queue(std::move(id));

        SpiTransfer vl = spi_write(0x0007, {vlines});
        vl.label = "TEST_VLINES";
        vl.done = [&](const SpiTransfer& t) {
            uint64_t start = t.end_ps + 10 * kUs;
            timers.at(start, [&, start]() {
                if (!scene.running()) {
                    scene.start(start, vlines / 3, 517, 3, scene.frame() + 1);
                    std::printf("%.3f us: scene source starts\n", start / 1e6);
                }
            });
        };
        spi.queue(std::move(vl));

        // registers in bursts of consecutive addresses
        for (size_t i = 0; i < regs.size();) {
            size_t j = i + 1;
            while (j < regs.size() && regs[j].address == regs[j - 1].address + 1) ++j;
            std::vector<uint32_t> words;
            for (size_t k = i; k < j; ++k) words.push_back(regs[k].value);
            SpiTransfer w = spi_write(regs[i].address, words);
            w.label = "registers";
            spi.queue(std::move(w));
            i = j;
        }

        // meshes in bursts of 32 nodes, so pose frames get in between
        if (with_meshes) {
            for (int mesh = 0; mesh < 6; ++mesh)
                for (unsigned k0 = 0; k0 < 33 * mesh_rows; k0 += 32) {
                    std::vector<uint32_t> words;
                    for (unsigned k = k0; k < std::min(k0 + 32, 33 * mesh_rows); ++k) {
                        const picture::Node& n = nodes[mesh * 825 + k];
                        words.push_back(static_cast<uint32_t>(n.dx) & 0x3FFFF);
                        words.push_back(static_cast<uint32_t>(n.dy) & 0x3FFFF);
                        words.push_back(static_cast<uint32_t>(n.dz) & 0x3FFFF);
                        words.push_back(0);
                    }
                    SpiTransfer w = spi_write(0x1000 + 0x1000 * mesh + 4 * k0, words);
                    w.label = "mesh";
                    spi.queue(std::move(w));
                }
            for (size_t w0 = 0; w0 < alert_words.size(); w0 += 16) {
                std::vector<uint32_t> halves;
                for (size_t w = w0; w < std::min(w0 + 16, alert_words.size()); ++w) {
                    halves.push_back(static_cast<uint32_t>(alert_words[w]));
                    halves.push_back(static_cast<uint32_t>(alert_words[w] >> 32));
                }
                SpiTransfer t = spi_write(0x8000 + 2 * w0, halves);
                t.label = "alerts";
                spi.queue(std::move(t));
            }
        }

        SpiTransfer control = spi_write(0x0001, {0x7});
        control.label = "CONTROL";
        control.done = [&](const SpiTransfer& t) {
            config_done = true;
            config_done_ps = t.end_ps;
            // registers latch at line 770, so the first whole frame after it is checked
            check_from_ps = t.end_ps + static_cast<uint64_t>((vlines + 38 + 2) * kLinePs);
            std::printf("%.3f us: configuration written\n", t.end_ps / 1e6);
        };
        spi.queue(std::move(control));
    };

    double pose_rate = settings.number("pose_rate_dps", 300);
    double pose_tilt = settings.number("pose_tilt_deg", 30);
    double pose_amplitude = settings.number("pose_amplitude_deg", 1.0);
    bool pose_held = settings.number("pose_held", 0) != 0;
    std::function<void(uint64_t)> pose_frame = [&](uint64_t t) {
        if (t >= board_reset_until) {
            picture::Pose pose = pose_at(pose_held ? 0.0 : t / 1e12, pose_rate, pose_tilt, pose_amplitude);
            std::vector<uint32_t> words;
            for (int i = 0; i < 9; ++i) words.push_back(static_cast<uint32_t>(pose.r[i]) & 0x3FFFF);
            words.push_back(0);
            SpiTransfer commit = spi_write(0x0120, words);
            commit.not_before_ps = t;
            commit.urgent = true;
            commit.label = "pose";
            auto commit_time = std::make_shared<uint64_t>(0);
            commit.done = [commit_time](const SpiTransfer& x) { *commit_time = x.word_time(9); };
            spi.queue(std::move(commit));
            SpiTransfer serial = spi_read(0x0129, 1);
            serial.not_before_ps = t;
            serial.urgent = true;
            serial.label = "POSE_SERIAL";
            serial.done = [&, pose, commit_time](const SpiTransfer& x) {
                CommittedPose committed;
                committed.serial = x.read_word(0) & 0xFF;
                committed.commit_ps = *commit_time;
                committed.pose = pose;
                reference.pose_committed(committed);
            };
            spi.queue(std::move(serial));
        }
        timers.at(t + kMs, [&, t]() { pose_frame(t + kMs); });
    };

    // LINE CHECK
    struct Pending {
        bool valid = false;
        ReceivedLine line;
    };
    Pending pending[2];
    int64_t preferred_frame = -1;
    int preferred_serial = -1;
    bool preferred_world_masked = false, preferred_scene_mask = true;
    std::map<uint64_t, std::pair<int64_t, unsigned>> frame_shown;  // output frame -> source frame, lines
    int64_t last_shown = -1;
    uint64_t scene_masked_lines = 0;
    uint64_t first_unmasked_after_return = UINT64_MAX;

    auto compare_pair = [&]() {
        const ReceivedLine& l = pending[0].line;
        const ReceivedLine& r = pending[1].line;
        pending[0].valid = pending[1].valid = false;

        uint64_t skew = l.start_ps > r.start_ps ? l.start_ps - r.start_ps : r.start_ps - l.start_ps;
        if (skew > static_cast<uint64_t>(kPixelPs)) {
            char text[96];
            std::snprintf(text, sizeof text, "line %u starts %.3f ns apart", l.line, skew / 1000.0);
            checks.fail("panels within one pixel clock", text);
        }
        if (l.start_ps < check_from_ps || finished) return;

        LineFinding found[2];
        for (int eye = 0; eye < 2; ++eye) {
            const ReceivedLine& line = eye ? r : l;
            found[eye] = reference.check(eye, static_cast<int>(line.line), line.pixels, line.start_ps, line.end_ps,
                                         preferred_frame, preferred_serial, preferred_world_masked,
                                         preferred_scene_mask);
            ++lines_checked;
            if (found[eye].matched) {
                ++lines_matched;
            } else if (found[eye].black && domain.window(line.start_ps)) {
                // black from the domain reset until the picture is due back
                ++lines_black;
                ++domain.black_lines;
            } else if (found[eye].black) {
                // A line that was not finished in time is shown black. So is a line whose every
                // layer the design left out, which the underrun counters tell apart.
                ++lines_black;
                char text[96];
                std::snprintf(text, sizeof text, "eye %d line %u at %.3f us shown black", eye, line.line,
                              line.start_ps / 1e6);
                checks.fail("no line shown black where the model has a picture", text);
            } else {
                char text[200];
                std::snprintf(text, sizeof text,
                              "eye %d line %u at %.3f us: %u pixels differ from every candidate, first x %u got "
                              "%06x expected %06x (frame %lld, serial %d, world masked %d, layer mask %u)",
                              eye, line.line, line.start_ps / 1e6, found[eye].bad_pixels, found[eye].first_bad,
                              found[eye].got, found[eye].expected, (long long)found[eye].source_frame,
                              found[eye].serial, found[eye].world_masked, found[eye].layer_mask);
                checks.fail("pixels bit-exact against the model", text);
                if (explain_log && explained < 40) {
                    ++explained;
                    reference.explain(explain_log, eye, static_cast<int>(line.line), line.pixels, found[eye], 24);
                }
            }
            if (line_log)
                std::fprintf(line_log, "%d %u %.3f %d %lld %d %d %u %u\n", eye, line.line, line.start_ps / 1e6,
                             found[eye].matched, (long long)found[eye].source_frame, found[eye].serial,
                             found[eye].world_masked, found[eye].layer_mask, found[eye].bad_pixels);
        }
        if (!found[0].matched || !found[1].matched) return;

        // both eyes read one line table
        bool frames_differ = !found[0].frame_ambiguous && !found[1].frame_ambiguous &&
                             found[0].source_frame != found[1].source_frame;
        bool poses_differ = !found[0].pose_ambiguous && !found[1].pose_ambiguous && found[0].serial != found[1].serial;
        // the scene's mask bit says nothing on a line whose frame cannot be told
        unsigned mask_known = (found[0].frame_ambiguous || found[1].frame_ambiguous) ? ~1u : ~0u;
        bool world_differ = !found[0].world_ambiguous && !found[1].world_ambiguous &&
                            found[0].world_masked != found[1].world_masked;
        if (frames_differ || poses_differ || world_differ ||
            ((found[0].layer_mask ^ found[1].layer_mask) & mask_known) != 0) {
            char text[160];
            std::snprintf(text, sizeof text, "line %u: left frame %lld serial %d, right frame %lld serial %d", l.line,
                          (long long)found[0].source_frame, found[0].serial, (long long)found[1].source_frame,
                          found[1].serial);
            checks.fail("both eyes show one pose and one source frame", text);
        }
        if (domain.end_ps != UINT64_MAX && l.start_ps > domain.end_ps && domain.first_picture_ps == UINT64_MAX &&
            found[0].source_frame >= 0 && !found[0].world_masked && !found[0].black)
            domain.first_picture_ps = l.start_ps;
        int pose_eye = found[0].pose_ambiguous ? 1 : 0;
        int frame_eye = found[0].frame_ambiguous ? 1 : 0;
        const LineFinding& posed = found[pose_eye];
        const LineFinding& framed = found[frame_eye];
        if (schedule_log)
            std::fprintf(schedule_log, "%u %d %d %u\n", l.line, posed.serial < 0 ? 0 : posed.serial,
                         found[0].world_masked, found[0].layer_mask);

        // A line is masked for pose age only when no pose younger than 2 ms at its end could have been
        // taken. It is started at most five lines before it is shown, so a pose committed before that
        // was available to it.
        for (int eye = 0; eye < 2; ++eye) {
            if (!found[eye].world_masked || found[eye].world_ambiguous) continue;
            const ReceivedLine& line = eye ? r : l;
            // while the scene is lost, a masked world layer and a masked scene look alike
            bool scene_lost = scene_stop_ps != UINT64_MAX && line.start_ps >= scene_stop_ps &&
                              (first_unmasked_after_return == UINT64_MAX || line.start_ps < first_unmasked_after_return);
            if (scene_lost) continue;
            // a clk_mem reset masks the world layers until each has a new frame
            if (domain.domain == "mem" && domain.window(line.start_ps)) continue;
            uint64_t earliest_start = line.start_ps - std::min(line.start_ps, static_cast<uint64_t>(5 * kLinePs));
            const CommittedPose* fresh = reference.newest_pose(earliest_start);
            Checks::Item& item = checks.item("world layers masked only for a pose of 2 ms or more");
            // a reset sets the age to its limit, so poses from before it do not count
            if (fresh && fresh->commit_ps >= board_reset_until && line.end_ps - fresh->commit_ps < 2 * kMs) {
                char text[128];
                std::snprintf(text, sizeof text, "eye %d line %u at %.3f us masked, serial %u was %.3f ms old", eye,
                              line.line, line.start_ps / 1e6, fresh->serial, (line.end_ps - fresh->commit_ps) / 1e9);
                checks.fail(item.name, text);
            }
        }

        // pose age at the last pixel of the later panel
        if (posed.serial >= 0 && !posed.world_masked && !posed.pose_ambiguous) {
            const CommittedPose* pose = reference.pose_by_serial(posed.serial, l.start_ps);
            uint64_t end = std::max(l.end_ps, r.end_ps) + static_cast<uint64_t>(kPixelPs);
            if (pose) {
                double age_ms = (end - pose->commit_ps) / 1e9;
                Checks::Item& item = checks.item("no emitted pixel uses a pose of 2 ms or more");
                if (age_ms >= 2.0) {
                    char text[96];
                    std::snprintf(text, sizeof text, "line %u shows serial %d at %.3f ms", l.line, posed.serial,
                                  age_ms);
                    checks.fail(item.name, text);
                }
                static double oldest = 0;
                if (age_ms > oldest) {
                    oldest = age_ms;
                    char text[64];
                    std::snprintf(text, sizeof text, "oldest %.3f ms", age_ms);
                    checks.pass(item.name, text);
                    item.detail = text;
                }
            }
        }

        // source frame per output frame, from the lines whose frame can be told
        if (framed.source_frame >= 0 && !framed.frame_ambiguous) {
            auto& shown = frame_shown[left_frame_index];
            if (shown.second && shown.first != framed.source_frame) {
                char text[96];
                std::snprintf(text, sizeof text, "output frame %lld shows source frames %lld and %lld",
                              (long long)left_frame_index, (long long)shown.first, (long long)framed.source_frame);
                checks.fail("one source frame per output frame", text);
            }
            if (framed.source_frame < last_shown) {
                char text[96];
                std::snprintf(text, sizeof text, "source frame %lld after %lld", (long long)framed.source_frame,
                              (long long)last_shown);
                checks.fail("source frames shown in order", text);
            }
            last_shown = std::max(last_shown, framed.source_frame);
            shown.first = framed.source_frame;
            ++shown.second;
            if (scene_restart_ps != UINT64_MAX && l.start_ps > scene_restart_ps &&
                first_unmasked_after_return == UINT64_MAX &&
                reference.frame_end(framed.source_frame) > scene_restart_ps)
                first_unmasked_after_return = l.start_ps;
            preferred_frame = framed.source_frame;
        } else if (framed.source_frame < 0 && reference.base().registers().enabled(0)) {
            ++scene_masked_lines;
        }
        if (!posed.pose_ambiguous) preferred_serial = posed.serial;
        preferred_world_masked = found[0].world_masked;
        preferred_scene_mask = found[0].source_frame < 0;
    };

    auto on_line = [&](int eye, const ReceivedLine& line) {
        if (audit && std::all_of(line.pixels.begin(), line.pixels.end(), [](uint32_t p) { return p == 0; }))
            std::printf("audit: eye %d line %u at %.3f us is black\n", eye, line.line, line.start_ps / 1e6);
        if (pending[eye].valid) {
            checks.fail("panels within one pixel clock", std::string(eye ? "right" : "left") +
                                                             " panel line without a partner on the other panel");
        }
        pending[eye].valid = true;
        pending[eye].line = line;
        if (pending[0].valid && pending[1].valid) {
            if (pending[0].line.line != pending[1].line.line) {
                checks.fail("panels within one pixel clock", "panels on different lines");
                pending[0].valid = pending[1].valid = false;
                return;
            }
            compare_pair();
        }
    };
    left.on_line = [&](const ReceivedLine& line) { on_line(0, line); };
    right.on_line = [&](const ReceivedLine& line) { on_line(1, line); };
    left.on_frame = [&](uint64_t, uint64_t t) {
        ++left_frame_index;
        output_frame_start[left_frame_index] = t;
        if (t < check_from_ps || final_read_queued) return;

        // the finished frame: it must show the newest source frame published before its latch
        auto it = frame_shown.find(left_frame_index - 1);
        if (it != frame_shown.end() && it->second.second) {
            uint64_t latch = output_frame_start[left_frame_index - 1] - static_cast<uint64_t>(2 * kLinePs);
            int64_t newest = -1;
            for (int64_t f = it->second.first + 1; reference.frame_known(f); ++f)
                if (reference.frame_end(f) + 100 * kUs < latch) newest = f;
            if (newest > it->second.first) {
                char text[128];
                std::snprintf(text, sizeof text, "output frame %lld shows source frame %lld, frame %lld was complete",
                              (long long)it->first, (long long)it->second.first, (long long)newest);
                checks.fail("each output frame shows the newest published source frame", text);
            }
        }
        if (domain.end_ps != UINT64_MAX && t > domain.end_ps) ++domain.frames_after;
        bool domain_done = domain.domain.empty() || domain.frames_after > 3;
        if (++frames_checked > frames_to_check && domain_done && !final_read_queued) {
            final_read_queued = true;
            SpiTransfer counters = spi_read(0x0000, 8);
            counters.urgent = true;
            counters.label = "counters";
            counters.done = [&](const SpiTransfer& x) {
                for (unsigned i = 0; i < 8; ++i) final_registers.push_back(x.read_word(i));
                finished = true;
            };
            spi.queue(std::move(counters));
        }
    };

    // SCENARIO EVENTS
    uint64_t scene_loss_ps = static_cast<uint64_t>(settings.number("scene_loss_ms", -1) * kMs);
    uint64_t scene_loss_len = static_cast<uint64_t>(settings.number("scene_loss_us", 300) * kUs);
    if (settings.number("scene_loss_ms", -1) > 0) {
        timers.at(scene_loss_ps, [&]() {
            scene.stop();
            scene_stop_ps = now;
            std::printf("%.3f us: scene source stops\n", now / 1e6);
            timers.at(now + scene_loss_len, [&]() {
                scene.start(now, vlines / 2 + 1, 1100, 5, scene.frame() + 1);
                scene_restart_ps = now;
                std::printf("%.3f us: scene source returns\n", now / 1e6);
            });
        });
    }
    if (settings.number("board_reset_ms", -1) > 0) {
        uint64_t at = static_cast<uint64_t>(settings.number("board_reset_ms", -1) * kMs);
        uint64_t length = static_cast<uint64_t>(settings.number("board_reset_us", 5) * kUs);
        timers.at(at, [&, length]() {
            ports::rst_n(top.get(), false);
            spi.abort(now);
            sdram_a.controller_reset(now, true);
            sdram_b.controller_reset(now, true);
            left.resync();
            right.resync();
            board_reset_until = now + length;
            config_done = false;
            check_from_ps = UINT64_MAX;
            std::printf("%.3f us: board reset asserted\n", now / 1e6);
            timers.at(now + length, [&]() {
                ports::rst_n(top.get(), true);
                sdram_a.controller_reset(now, false);
                sdram_b.controller_reset(now, false);
                std::printf("%.3f us: board reset released\n", now / 1e6);
                // a transfer whose chip select falls as the reset ends, then the configuration again
                SpiTransfer first = spi_read(0x0000, 1);
                first.urgent = true;
                first.label = "ID at release";
                first.done = [&](const SpiTransfer& x) {
                    uint32_t word = x.read_word(0);
                    // Not taken shows as an undriven line (all ones) or as the zeros of a port that
                    // came out of reset with the chip select already low.
                    if (word != kId && word != 0xFFFFFFFFu && word != 0) {
                        char text[64];
                        std::snprintf(text, sizeof text, "read 0x%08x", word);
                        checks.fail("transfer at the board reset release is taken whole or not at all", text);
                    } else {
                        checks.pass("transfer at the board reset release is taken whole or not at all",
                                    word == kId ? "taken" : word ? "ignored, spi_miso undriven" : "ignored, zeros");
                    }
                };
                spi.queue(std::move(first));
                queue_config(now + 20 * kUs, false);
            });
        });
    }

    // DOMAIN RESET
    // clk_mem: the SDRAM parts owe no refresh while the controller is held. clk_warp: the host port
    // drops the transfer under way, and a read is started in the first clock after the release.
    // clk_pix: the panels restart at the next frame.
    // Every synchronizer of the domain that the pins reach is held, including those inside the units.
    std::string held_instance = domain.domain == "mem" ? "mem_reset" : domain.domain == "warp" ? "warp_reset"
                                : domain.domain == "pix" ? "pix_reset" : "";
    std::string default_scopes = domain.domain == "mem" ? "mem_reset cache_mem_reset mem_system.u_rst_buffers "
                                                          "mem_system.u_rst_port_a mem_system.u_rst_port_b "
                                                          "mem_system.u_scene_writer.u_rst_mem"
                                 : domain.domain == "warp" ? "warp_reset warp_scan_reset"
                                                           : "pix_reset pix_scan_reset";
    std::vector<std::string> held_scopes;
    {
        std::string list = settings.text("domain_reset_scopes", default_scopes) + " ", word;
        for (char c : list) {
            if (c != ' ' && c != ',') { word += c; continue; }
            if (!word.empty()) held_scopes.push_back(word);
            word.clear();
        }
    }
    if (!domain.domain.empty() && held_instance.empty()) {
        std::printf("FAIL domain_reset %s is not mem, warp or pix\n0 passed, 1 failed\n", domain.domain.c_str());
        return 1;
    }
    auto domain_reset_end = [&]() {
        domain.end_ps = now;
        std::printf("%.3f us: %s reset ends\n", now / 1e6, held_instance.c_str());
        if (domain.domain == "mem") {
            sdram_a.controller_reset(now, false);
            sdram_b.controller_reset(now, false);
        }
        if (domain.domain == "warp") board_reset_until = now;
        SpiTransfer first = spi_read(0x0000, 1);
        first.urgent = true;
        first.not_before_ps = now;
        first.label = "ID after the domain reset";
        std::string item = "host port reads ID after the " + domain.domain + " reset";
        first.done = [&, item](const SpiTransfer& x) {
            char text[96];
            std::snprintf(text, sizeof text, "read 0x%08x, chip select fell %.1f ns after the reset ended",
                          x.read_word(0), (x.start_ps - domain.end_ps) / 1e3);
            if (x.read_word(0) != kId) checks.fail(item, text);
            else checks.pass(item, text);
            // the clk_warp read must start in the first clock after the release (11.1 ns at 90 MHz)
            if (domain.domain == "warp" && x.start_ps - domain.end_ps > 11111)
                checks.fail("read starts in the first clk_warp clock after the reset", text);
            else if (domain.domain == "warp")
                checks.pass("read starts in the first clk_warp clock after the reset");
        };
        spi.queue_front(std::move(first));
    };
    if (!domain.domain.empty()) {
        uint64_t at = static_cast<uint64_t>(settings.number("domain_reset_ms", 9.0) * kMs);
        domain.hold_clocks = static_cast<unsigned>(settings.number("domain_reset_clocks", 64));
        domain.allowed_ms = settings.number("domain_return_ms", 2 * (vlines + 38) * kLinePs / 1e9 + 1.0);
        timers.at(at, [&]() {
            const char* names[3] = {"chain_a", "chain_b", "chain_c"};
            for (size_t n = 0; n < held_scopes.size(); ++n) {
                std::string scope_name = "TOP.hmd_top." + held_scopes[n];
                const VerilatedScope* scope = context->scopeFind(scope_name.c_str());
                uint8_t* found[3] = {nullptr, nullptr, nullptr};
                for (int i = 0; scope && i < 3; ++i) {
                    const VerilatedVar* var = scope->varFind(names[i]);
                    found[i] = var ? static_cast<uint8_t*>(var->datap()) : nullptr;
                }
                const VerilatedVar* clock = scope ? scope->varFind("clk") : nullptr;
                if (!found[0] || !found[1] || !found[2] || !clock) {
                    checks.fail("domain reset forced", scope_name + " has no public chain_a, chain_b, chain_c and clk");
                    return;
                }
                if (n == 0) {
                    for (int i = 0; i < 3; ++i) domain.chains[i] = found[i];
                    domain.clock = static_cast<const uint8_t*>(clock->datap());
                }
                domain.held.insert(domain.held.end(), found, found + 3);
            }
            domain.holding = true;
            domain.assert_ps = now;
            domain.clock_level = *domain.clock & 1;
            if (domain.domain == "mem") {
                sdram_a.controller_reset(now, true);
                sdram_b.controller_reset(now, true);
            }
            if (domain.domain == "warp") {
                spi.abort(now);
                board_reset_until = UINT64_MAX;
            }
            if (domain.domain == "pix") {
                left.resync();
                right.resync();
            }
            std::printf("%.3f us: %s held for %u clocks (%zu synchronizers)\n", now / 1e6, held_instance.c_str(),
                        domain.hold_clocks, held_scopes.size());
        });
    }

    // START
    // The board reset falls 1 ns in, because an asynchronous reset that is low from time zero has no
    // edge and the simulator would not apply it before the first clock.
    ports::rst_n(top.get(), true);
    timers.at(1 * kNs, [&]() { ports::rst_n(top.get(), false); });
    ports::parallel_idle(top.get());
    ports::scene(top.get(), 0);
    ports::spi(top.get(), true, false, false);
    ports::osc(top.get(), false);
    timers.at(1 * kUs, [&]() { ports::rst_n(top.get(), true); });
    queue_config(40 * kUs, true);
    timers.at(60 * kUs, [&]() { pose_frame(60 * kUs); });

    uint64_t max_ps = static_cast<uint64_t>(settings.number("max_ms", 40) * kMs);
    uint64_t evaluations = 0;
    SdramPins before_a, before_b;
    bool clk_a = false, clk_b = false;
    std::vector<std::pair<uint64_t, std::pair<int, SdramPins>>> deliveries;
    uint64_t dq_wake = UINT64_MAX;
    uint8_t panel_l = 0, panel_r = 0;

    // The initial blocks run at time zero, before any input moves.
    context->time(0);
    top->eval();

    // EVENT LOOP
    while (!finished && now < max_ps && !context->gotFinish()) {
        uint64_t t = static_cast<uint64_t>(osc_next);
        t = std::min(t, scene.next_time());
        t = std::min(t, spi.next_time());
        t = std::min(t, timers.next());
        t = std::min(t, dq_wake);
        if (!deliveries.empty()) t = std::min(t, deliveries.front().first);
        if (top->eventsPending()) t = std::min<uint64_t>(t, top->nextTimeSlot());
        // a source whose time has passed (an SPI transfer that waited for its turn) acts now
        t = std::max(t, now);
        now = t;
        context->time(t);

        if (static_cast<uint64_t>(osc_next) == t) {
            osc_level = !osc_level;
            osc_next += osc_clock.period_at(osc_next) / 2;
            ports::osc(top.get(), osc_level);
        }
        while (scene.next_time() == t) scene.step();
        ports::scene(top.get(), scene.pins());
        if (spi.next_time() <= t) spi.step(t, ports::spi_miso(top.get()));
        ports::spi(top.get(), spi.cs_n, spi.sck, spi.mosi);
        while (timers.next() <= t) {
            auto f = std::move(timers.events.begin()->second);
            timers.events.erase(timers.events.begin());
            f();
        }

        // SDRAM edges reach the parts one round trip late, with the pins as they stood before the edge
        while (!deliveries.empty() && deliveries.front().first == t) {
            auto& d = deliveries.front().second;
            (d.first ? sdram_b : sdram_a).clock_edge(t, d.second);
            deliveries.erase(deliveries.begin());
        }
        dq_wake = UINT64_MAX;
        std::vector<uint64_t> changes;
        sdram_a.change_times(t, changes);
        sdram_b.change_times(t, changes);
        for (uint64_t c : changes) dq_wake = std::min(dq_wake, c);
        SdramDrive drive_a = sdram_a.drive_at(t), drive_b = sdram_b.drive_at(t);
        ports::Sdram<0>::dq_in(top.get(), drive_a.oe ? drive_a.value : 0);
        ports::Sdram<1>::dq_in(top.get(), drive_b.oe ? drive_b.value : 0);

        if (domain.holding)
            for (uint8_t* chain : domain.held) *chain = 0x7;
        top->eval();
        ++evaluations;

        if (domain.holding) {
            bool level = *domain.clock & 1;
            if (level && !domain.clock_level && ++domain.clocks >= domain.hold_clocks) {
                domain.holding = false;
                domain.release_ps = t;
                std::printf("%.3f us: %s released\n", t / 1e6, held_instance.c_str());
            }
            domain.clock_level = level;
            domain.in_reset = true;
        } else if (domain.in_reset && !domain.voted()) {
            domain.in_reset = false;
            if (domain.domain == "pix") {
                left.resync();
                right.resync();
            }
            domain_reset_end();
        }

        // OBSERVE
        bool ca = ports::Sdram<0>::clk(top.get()), cb = ports::Sdram<1>::clk(top.get());
        if (ca && !clk_a) deliveries.push_back({t + round_trip_ps, {0, before_a}});
        if (cb && !clk_b) deliveries.push_back({t + round_trip_ps, {1, before_b}});
        clk_a = ca;
        clk_b = cb;
        ports::Sdram<0>::pins(top.get(), before_a);
        ports::Sdram<1>::pins(top.get(), before_b);
        if (before_a.dq_oe) sdram_a.controller_drive(t, true);
        if (before_b.dq_oe) sdram_b.controller_drive(t, true);

        uint8_t pl = ports::panel_left(top.get()), pr = ports::panel_right(top.get());
        if (pl != panel_l) left.observe(t, pl);
        if (pr != panel_r) right.observe(t, pr);
        panel_l = pl;
        panel_r = pr;
    }
    top->final();
    sdram_a.finish(now);
    sdram_b.finish(now);
    if (line_log) std::fclose(line_log);
    if (schedule_log) std::fclose(schedule_log);
    if (explain_log) std::fclose(explain_log);

    // RESULTS
    double wall_s = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    if (!finished) {
        char text[96];
        std::snprintf(text, sizeof text, "stopped at %.3f ms with %u of %u frames checked", now / 1e9, frames_checked,
                      frames_to_check);
        checks.fail("run completes", text);
    } else {
        checks.pass("run completes");
    }
    if (!config_done) checks.fail("configuration written", "the host configuration did not finish");
    if (lines_checked == lines_black) checks.fail("pixels bit-exact against the model", "no line was checked");
    else checks.pass("pixels bit-exact against the model");
    checks.item("no line shown black where the model has a picture");
    checks.item("panels within one pixel clock");
    checks.item("both eyes show one pose and one source frame");

    for (auto* model : {&sdram_a, &sdram_b}) {
        std::string item = "SDRAM command timing";
        if (model->violations()) checks.fail(item, model->messages().front());
        else checks.pass(item);
        if (!model->initialized()) checks.fail("SDRAM initialization", "a part was never initialized");
    }
    for (auto* receiver : {&left, &right}) {
        if (receiver->errors()) checks.fail("panel timing and serial format", receiver->messages().front());
        else checks.pass("panel timing and serial format");
    }
    if (finished && final_registers.size() == 8) {
        char text[160];
        std::snprintf(text, sizeof text, "UNDERRUN_LEFT %u, UNDERRUN_RIGHT %u, SPLIT_COUNT %u, STATUS 0x%x, FAULT_COUNT 0x%x",
                      final_registers[3], final_registers[4], final_registers[5], final_registers[2],
                      final_registers[6]);
        std::printf("counters: %s\n", text);
        if (final_registers[3] || final_registers[4]) checks.fail("underrun counters zero", text);
        else checks.pass("underrun counters zero", text);
        if ((final_registers[6] >> 16) != 0) checks.fail("no uncorrectable fault", text);
        else checks.pass("no uncorrectable fault");
    } else {
        checks.fail("underrun counters zero", "counters not read");
    }
    if (scene_restart_ps != UINT64_MAX) {
        double allowed_ms = settings.number("return_allowed_ms", 2 * (vlines + 38) * kLinePs / 1e9 + 1.0);
        if (first_unmasked_after_return == UINT64_MAX) {
            checks.fail("scene returns within its allowance", "never returned");
        } else {
            double took = (first_unmasked_after_return - scene_restart_ps) / 1e9;
            char text[96];
            std::snprintf(text, sizeof text, "returned %.3f ms after the source, allowed %.3f ms", took, allowed_ms);
            if (took > allowed_ms) checks.fail("scene returns within its allowance", text);
            else checks.pass("scene returns within its allowance", text);
        }
    }

    if (!domain.domain.empty()) {
        std::string item = "picture returns within its allowance after the " + domain.domain + " reset";
        char text[160];
        if (domain.end_ps == UINT64_MAX) {
            checks.fail(item, "the reset did not end");
        } else if (domain.first_picture_ps == UINT64_MAX) {
            checks.fail(item, "never returned");
        } else {
            double took = (domain.first_picture_ps - domain.end_ps) / 1e9;
            std::snprintf(text, sizeof text, "held %.3f us, returned %.3f ms after the reset ended, allowed %.3f ms, "
                          "%u lines black meanwhile", (domain.release_ps - domain.assert_ps) / 1e6, took,
                          domain.allowed_ms, domain.black_lines);
            if (took > domain.allowed_ms) checks.fail(item, text);
            else checks.pass(item, text);
        }
    }

    std::printf("%llu evaluations, %.3f ms simulated in %.1f s (%.1f s per simulated ms), %u lines checked, "
                "%u matched, %u black, %llu model renders\n",
                (unsigned long long)evaluations, now / 1e9, wall_s, wall_s / (now / 1e9), lines_checked,
                lines_matched, lines_black, (unsigned long long)reference.renders);
    std::printf("SDRAM A: %llu activates, %llu reads, %llu writes, %llu refreshes, %llu reads of unwritten words\n",
                (unsigned long long)sdram_a.count_activate, (unsigned long long)sdram_a.count_read,
                (unsigned long long)sdram_a.count_write, (unsigned long long)sdram_a.count_refresh,
                (unsigned long long)sdram_a.count_unwritten_reads);
    std::printf("SDRAM B: %llu activates, %llu reads, %llu writes, %llu refreshes, %llu reads of unwritten words\n",
                (unsigned long long)sdram_b.count_activate, (unsigned long long)sdram_b.count_read,
                (unsigned long long)sdram_b.count_write, (unsigned long long)sdram_b.count_refresh,
                (unsigned long long)sdram_b.count_unwritten_reads);
    std::printf("scene masked on %llu checked lines\n", (unsigned long long)scene_masked_lines);

    unsigned passed = 0, failed = 0;
    for (const auto& item : checks.items) {
        std::printf("%s %s%s%s\n", item.pass ? "PASS" : "FAIL", item.name.c_str(), item.detail.empty() ? "" : ": ",
                    item.detail.c_str());
        (item.pass ? passed : failed)++;
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    (void)signed18;
    (void)scene_stop_ps;
    (void)config_done_ps;
    return failed ? 1 : 0;
}
