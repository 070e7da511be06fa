// Top-level testbench of hmd_top: board, three sources, host, SDRAMs and panels, checked against the picture model.
#include <algorithm>
#include <chrono>
#include <cstdarg>
#include <cmath>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fnmatch.h>
#include <fstream>
#include <functional>
#include <map>
#include <memory>
#include <queue>
#include <sstream>
#include <string>
#include <vector>

#include "ports.h"
#include "probe.h"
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

std::string format(const char* fmt, ...) __attribute__((format(printf, 1, 2)));
std::string format(const char* fmt, ...) {
    char text[512];
    va_list args;
    va_start(args, fmt);
    std::vsnprintf(text, sizeof text, fmt, args);
    va_end(args);
    return text;
}

std::vector<std::string> split(const std::string& text, const std::string& separators) {
    std::vector<std::string> words;
    std::string word;
    for (char c : text + separators.substr(0, 1)) {
        if (separators.find(c) == std::string::npos) {
            word += c;
            continue;
        }
        if (!word.empty()) words.push_back(word);
        word.clear();
    }
    return words;
}

// A point in the output frames: frame `frame` counted from the first checked one, at `phase` of it.
struct FramePoint {
    unsigned frame = 0;
    double phase = 0;
};

// SOURCE LOSS
struct Loss {
    FramePoint at;
    double length_us = 200;
    std::string kind = "stop";  // stop, short or idle
};

// One streamed source and what the line check found of its layer.
struct Source {
    int layer = 0;
    std::string name;            // scene, sensor, symbol
    double frame_ps = 0;         // source frame period
    std::vector<Loss> losses;
    // loss and return
    bool lost = false;
    uint64_t loss_ps = UINT64_MAX, return_ps = UINT64_MAX, returned_ps = UINT64_MAX;
    int64_t return_frame = -1;
    unsigned returns_seen = 0, returns_due = 0;
    double worst_return_ms = 0;
    // clk_mem reset: frames older than the first one sent after its release count as lost
    bool memory_reset = false;
    uint64_t memory_reset_ps = UINT64_MAX;
    int64_t first_frame_after_reset = INT64_MAX;
    // masking
    bool mask_allowed = true;    // until seen shown after the start, a loss or a reset
    bool seen_shown = false;
    uint64_t masked_lines = 0, shown_lines = 0;
    // frame order
    LayerFrame last_shown;
    std::map<int64_t, std::pair<LayerFrame, unsigned>> per_output_frame;
};

}  // namespace

int main(int argc, char** argv) {
    setvbuf(stdout, nullptr, _IOLBF, 0);
    auto wall_start = std::chrono::steady_clock::now();

    // OPTIONS
    std::string case_dir = "tests/cases/tb/base", out_dir = "build/tb";
    int vlines_override = -1, frames_override = -1, built_override = -1;
    bool audit = false;
    std::string planted_ring, probe_path;
    int planted_run = -1;
    double late_read_ns = 0;
    for (int i = 1; i < argc; ++i) {
        std::string a = argv[i];
        if (a == "--case" && i + 1 < argc) case_dir = argv[++i];
        else if (a == "--out" && i + 1 < argc) out_dir = argv[++i];
        else if (a == "--vlines" && i + 1 < argc) vlines_override = std::atoi(argv[++i]);
        else if (a == "--frames" && i + 1 < argc) frames_override = std::atoi(argv[++i]);
        else if (a == "--built" && i + 1 < argc) built_override = static_cast<int>(std::strtol(argv[++i], nullptr, 0));
        else if (a == "--audit") audit = true;
        else if (a == "--plant-ring" && i + 1 < argc) planted_ring = argv[++i];
        else if (a == "--probe" && i + 1 < argc) probe_path = argv[++i];
        else if (a == "--plant-run" && i + 1 < argc) planted_run = std::atoi(argv[++i]);
        else if (a == "--late-read" && i + 1 < argc) late_read_ns = std::atof(argv[++i]);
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
    std::string patterns[3] = {settings.text("scene_pattern", "noise"), settings.text("sensor_pattern", "noise"),
                               settings.text("symbol_pattern", "noise")};
    for (int layer = 0; layer < kStored; ++layer) reference.set_pattern(layer, patterns[layer]);
    reference.set_source_lines(vlines);
    std::vector<RegisterWrite> regs;
    std::vector<picture::Node> nodes;
    if (!load_register_writes(case_dir + "/regs.txt", regs) || !load_mesh_file(case_dir + "/meshes.txt", nodes)) {
        std::printf("FAIL cannot read regs.txt or meshes.txt of %s\n0 passed, 1 failed\n", case_dir.c_str());
        return 1;
    }
    if (!planted_ring.empty()) {
        reference.plant_ring(planted_ring);
        std::printf("line check plants a wrong ring buffer (%s), a run with it is no pass\n", planted_ring.c_str());
    }
    // Layers the design builds, for debugging a design that lacks some; a run with it is no pass.
    if (built_override >= 0) {
        reference.set_built(static_cast<unsigned>(built_override));
        std::printf("model renders only the layers of mask 0x%x\n", built_override);
    }
    reference.base().write_register(0x0007, vlines);
    for (const auto& w : regs) reference.base().write_register(w.address, w.value);
    for (int mesh = 0; mesh < 6; ++mesh)
        for (unsigned k = 0; k < 33 * mesh_rows; ++k) reference.base().set_node(mesh, k, nodes[mesh * 825 + k]);
    std::vector<uint64_t> alert_words;
    {
        std::string error, path = case_dir + "/alerts.pgm";
        if (load_alert_words(path, alert_words, error)) {
            reference.base().load_alerts(path);
        } else if (reference.base().registers().enabled(picture::kAlerts)) {
            std::printf("FAIL the alert layer is enabled, but %s\n0 passed, 1 failed\n", error.c_str());
            return 1;
        }
    }
    const auto& model_regs = reference.base().registers();
    std::printf("layers:");
    for (int layer = 0; layer < picture::kLayers; ++layer)
        std::printf(" %s %s%s%s alpha %u tint %u/%u/%u;", kLayerNames[layer], model_regs.enabled(layer) ? "on" : "off",
                    model_regs.world(layer) ? " world" : "", model_regs.add_mode(layer) ? " add" : " over",
                    model_regs.alpha[layer], model_regs.tint[layer][0], model_regs.tint[layer][1],
                    model_regs.tint[layer][2]);
    std::printf(" %zu alert words\n", alert_words.size());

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
    double output_frame_ps = (vlines + 38) * kLinePs;

    // SOURCES
    // Each source runs on its own clock with its own offset and wander.
    VideoTiming timing;
    timing.v_active = vlines;
    auto source_clock = [&](const std::string& key, double ppm, double wander, double period_ms) {
        DriftClock clock;
        clock.offset_ppm = settings.number(key + "_ppm", ppm);
        clock.wander_ppm = settings.number(key + "_wander_ppm", wander);
        clock.wander_period_ps = period_ms * 1e9;
        return clock;
    };
    DriftClock scene_clock = source_clock("scene", -60, 40, 3.3);
    DriftClock sensor_clock = source_clock("sensor", 45, 35, 2.7);
    DriftClock symbol_clock = source_clock("symbol", -25, 50, 1.9);
    LvdsSource scene(timing, scene_clock,
                     [&](uint64_t frame, unsigned x, unsigned y) { return scene_pixel(patterns[0], frame, x, y); });
    ParallelSource sensor(timing, sensor_clock, 8,
                          [&](uint64_t frame, unsigned x, unsigned y) { return sensor_pixel(patterns[1], frame, x, y); });
    ParallelSource symbol(timing, symbol_clock, 4,
                          [&](uint64_t frame, unsigned x, unsigned y) { return symbol_pixel(patterns[2], frame, x, y); });

    std::vector<Source> sources(3);
    const char* source_names[3] = {"scene", "sensor", "symbol"};
    const DriftClock* source_clocks[3] = {&scene_clock, &sensor_clock, &symbol_clock};
    for (int layer = 0; layer < 3; ++layer) {
        Source& s = sources[layer];
        s.layer = layer;
        s.name = source_names[layer];
        s.frame_ps = timing.v_total() * timing.h_total() * kPixelPs * (1 + source_clocks[layer]->offset_ppm * 1e-6);
        for (const std::string& item : split(settings.text("loss_" + s.name, ""), ",")) {
            std::vector<std::string> f = split(item, ":");
            Loss loss;
            loss.at.frame = static_cast<unsigned>(std::stoul(f.at(0)));
            loss.at.phase = f.size() > 1 ? std::stod(f[1]) : 0.0;
            loss.length_us = f.size() > 2 ? std::stod(f[2]) : 200.0;
            loss.kind = f.size() > 3 ? f[3] : "stop";
            if ((layer == 0 && loss.kind != "stop") ||
                (loss.kind != "stop" && loss.kind != "short" && loss.kind != "idle")) {
                std::printf("FAIL loss kind %s of the %s source is not stop, short or idle (stop only for the "
                            "scene)\n0 passed, 1 failed\n", loss.kind.c_str(), s.name.c_str());
                return 1;
            }
            s.losses.push_back(loss);
        }
    }
    // a returned buffer is shown within two source frames, so it is looked for during four
    reference.set_return_window(static_cast<uint64_t>(4 * sources[0].frame_ps));
    scene.on_frame_end = [&](uint64_t frame, uint64_t t) { reference.frame_sent(0, frame, t); };
    sensor.on_frame_end = [&](uint64_t frame, uint64_t t) { reference.frame_sent(1, frame, t); };
    symbol.on_frame_end = [&](uint64_t frame, uint64_t t) { reference.frame_sent(2, frame, t); };
    auto source_line = [&](int layer) {
        return layer == 0 ? scene.line() : layer == 1 ? sensor.line() : symbol.line();
    };
    auto source_frame = [&](int layer) {
        return layer == 0 ? scene.frame() : layer == 1 ? sensor.frame() : symbol.frame();
    };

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
                uint32_t rgb = scene_pixel(patterns[0], frame, x, y);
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
            unsigned tiles = 0, good = 0;
            for (int j = 0; j <= 192; ++j)
                for (int i = 0; i < 256; ++i) {
                    int o = i % 4;
                    if (4 * j - o > static_cast<int>(vlines) - 1 || 4 * j - o + 3 < 0) continue;
                    ++tiles;
                    bool same = true;
                    for (int w = 0; w < 8 && same; ++w) same = tile_at(buffer, i, j, w) == tile_word(frame, i, j, w);
                    good += same;
                }
            std::printf("audit: frame %llu, buffer %d: %u of %u scene tiles\n", (unsigned long long)frame, buffer,
                        good, tiles);
        }
    };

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
            reference.frame_sent(0, frame, t);
            timers.at(t + 500 * kUs, [&, frame]() { audit_frame(frame); });
        };

    // STATE
    uint64_t now = 0;
    bool finished = false;
    bool config_done = false;
    uint64_t check_from_ps = UINT64_MAX;
    unsigned frames_checked = 0, lines_checked = 0, lines_matched = 0, lines_black = 0, lines_missing = 0;
    unsigned missing_layers = 0;
    bool final_read_queued = false;
    int64_t left_frame_index = -1;
    std::map<int64_t, uint64_t> output_frame_start;  // output frame -> its vertical sync
    std::vector<uint32_t> final_registers;
    uint64_t board_reset_until = 0;
    double oldest_pose_ms = 0;
    bool panels_undefined = false;  // from an output PLL unlock to the clk_pix release
    // events placed at a phase of a checked output frame
    std::multimap<unsigned, std::pair<double, std::function<void()>>> frame_events;

    // DOMAIN RESETS
    // The pins reset every domain together, so a reset of one domain alone is forced on its
    // synchronizers: the three chains are written to ones before every evaluation for a number of
    // that domain's clocks and then left to shift out as after a release.
    struct DomainReset {
        std::string domain;
        std::vector<std::string> patterns;  // synchronizer scopes below hmd_top, shell patterns
        double clock_ps = 0;
        int layer = -1;                     // the source layer of a source domain
        uint8_t* chains[3] = {nullptr, nullptr, nullptr};  // first instance, whose vote ends the reset
        std::vector<uint8_t*> held;
        const uint8_t* clock = nullptr;
        std::vector<std::pair<std::string, const uint8_t*>> others;  // synchronizers not held
        std::vector<bool> others_same;
        bool holding = false, clock_level = false, in_reset = false, not_forced = false;
        bool observed = false, armed = false;  // reset from its real source, chains watched only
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
    };
    std::deque<DomainReset> resets;
    auto in_reset_window = [&](const std::string& domain, uint64_t t) {
        for (const auto& r : resets)
            if (r.layer < 0 && (domain.empty() || r.domain == domain) && r.window(t)) return true;
        return false;
    };
    std::FILE* line_log = std::fopen((out_dir + "/lines.txt").c_str(), "w");
    std::FILE* schedule_log = std::fopen((out_dir + "/schedule.txt").c_str(), "w");
    std::FILE* explain_log = std::fopen((out_dir + "/mismatches.txt").c_str(), "w");
    unsigned explained = 0;

    uint32_t first_control = 0x7;

    // HOST TRAFFIC
    // A start is a return, so the first buffer of each source is a ring buffer.
    auto start_sources = [&](uint64_t start) {
        if (!scene.running()) {
            uint64_t frame = scene.frame() + 1;
            scene.start(start, vlines / 3, 517, 3, frame);
            reference.source_returned(0, frame, vlines / 3, start);
            std::printf("%.3f us: scene source starts\n", start / 1e6);
        }
        if (!sensor.running() && settings.number("sensor_off", 0) == 0) {
            uint64_t frame = sensor.frame() + 1;
            sensor.start(start + 3 * kUs, vlines / 2, 211, frame);
            reference.source_returned(1, frame, vlines / 2, start + 3 * kUs);
            std::printf("%.3f us: sensor source starts\n", (start + 3 * kUs) / 1e6);
        }
        if (!symbol.running() && settings.number("symbol_off", 0) == 0) {
            uint64_t frame = symbol.frame() + 1;
            symbol.start(start + 7 * kUs, 5, 1290, frame);
            reference.source_returned(2, frame, 5, start + 7 * kUs);
            std::printf("%.3f us: symbology source starts\n", (start + 7 * kUs) / 1e6);
        }
    };
    auto queue_config = [&](uint64_t not_before, bool with_meshes) {
        SpiTransfer id = spi_read(0x0000, 1);
        id.not_before_ps = not_before;
        id.label = "ID";
        id.done = [&](const SpiTransfer& t) {
            if (t.read_word(0) != kId) checks.fail("host port reads ID", format("read 0x%08x", t.read_word(0)));
            else checks.pass("host port reads ID");
        };
        spi.queue(std::move(id));

        SpiTransfer vl = spi_write(0x0007, {vlines});
        vl.label = "TEST_VLINES";
        vl.done = [&](const SpiTransfer& t) {
            uint64_t start = t.end_ps + 10 * kUs;
            timers.at(start, [&, start]() { start_sources(start); });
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

        SpiTransfer control = spi_write(0x0001, {first_control});
        control.label = "CONTROL";
        control.done = [&](const SpiTransfer& t) {
            config_done = true;
            // registers latch at line 770, so the first whole frame after it is checked
            check_from_ps = t.end_ps + static_cast<uint64_t>((vlines + 38 + 2) * kLinePs);
            std::printf("%.3f us: configuration written\n", t.end_ps / 1e6);
        };
        spi.queue(std::move(control));
    };

    double pose_rate = settings.number("pose_rate_dps", 300);
    double pose_tilt = settings.number("pose_tilt_deg", 30);
    double pose_amplitude = settings.number("pose_amplitude_deg", 1.0);
    double pose_center_s = settings.number("pose_center_ms", 0) * 1e-3;
    bool pose_held = settings.number("pose_held", 0) != 0;
    auto queue_pose = [&](uint64_t t) {
        picture::Pose pose = pose_at(pose_held ? 0.0 : t / 1e12 - pose_center_s, pose_rate, pose_tilt, pose_amplitude);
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
    };
    std::function<void(uint64_t)> pose_frame = [&](uint64_t t) {
        if (t >= board_reset_until) queue_pose(t);
        timers.at(t + kMs, [&, t]() { pose_frame(t + kMs); });
    };

    // CONTROL.RUN SCHEDULE
    // run_schedule gives CONTROL.run of each checked frame, with the panels and backlight enabled
    // throughout. The value of frame k + 1 is written at the vertical sync of frame k, a frame ahead of
    // its line 770 latch. SPLIT_COUNT is read at every vertical sync, before line 0 of the frame
    // starts, and the SDRAM commands are counted from line V + 1 to line V + 1, so that each count
    // holds exactly one frame's warm-up and lines.
    struct RunFrame {
        int64_t raster = -1;  // left panel frame index
        bool run = false;
        uint64_t vsync_ps = 0;
        bool split_read = false;
        uint32_t split_count = 0;
        uint64_t split_sampled_ps = 0;
        unsigned lines[2] = {0, 0}, black[2] = {0, 0};
        unsigned unmatched = 0;
        struct Shown {
            int eye;
            unsigned line;
            LineFinding found;
        };
        std::vector<Shown> shown;
    };
    std::vector<bool> run_schedule;
    for (const std::string& value : split(settings.text("run_schedule", ""), ","))
        run_schedule.push_back(value != "0");
    if (!run_schedule.empty()) first_control = 0x6 | (run_schedule[0] ? 1 : 0);
    std::vector<RunFrame> run_frames;
    std::map<int64_t, size_t> run_frame_of_raster;
    std::map<int64_t, std::pair<uint64_t, uint64_t>> sdram_at_frame_end;  // reads, writes
    auto expected_run = [&](size_t k) { return run_frames[k].run != (static_cast<int>(k) == planted_run); };

    auto run_frame_start = [&](uint64_t t) {
        int64_t raster = left_frame_index + 1;
        uint64_t latch = t + static_cast<uint64_t>(output_frame_ps - 2 * kLinePs);  // line V + 1
        timers.at(latch, [&, raster]() {
            sdram_at_frame_end[raster] = {sdram_a.count_read + sdram_b.count_read,
                                          sdram_a.count_write + sdram_b.count_write};
        });
        if (run_schedule.empty() || t < check_from_ps) return;

        size_t k = run_frames.size();
        RunFrame frame;
        frame.raster = raster;
        frame.vsync_ps = t;
        frame.run = run_schedule[std::min(k, run_schedule.size() - 1)];
        run_frames.push_back(frame);
        run_frame_of_raster[raster] = k;

        SpiTransfer read = spi_read(0x0005, 1);
        read.urgent = true;
        read.label = "SPLIT_COUNT";
        read.done = [&, k](const SpiTransfer& x) {
            run_frames[k].split_read = true;
            run_frames[k].split_count = x.read_word(0);
            run_frames[k].split_sampled_ps = x.byte_end_ps[3];
        };
        spi.queue(std::move(read));

        if (k + 1 < run_schedule.size() && run_schedule[k + 1] != run_schedule[k]) {
            uint32_t value = 0x6 | (run_schedule[k + 1] ? 1 : 0);
            SpiTransfer write = spi_write(0x0001, {value});
            write.urgent = true;
            write.label = "CONTROL";
            write.done = [&, value, latch](const SpiTransfer& x) {
                std::string item = "CONTROL writes land before their latch";
                std::string text = format("CONTROL 0x%x written at %.3f us, line V + 1 at %.3f us", value,
                                          x.word_time(0) / 1e6, latch / 1e6);
                if (x.word_time(0) >= latch) checks.fail(item, text);
                else checks.pass(item);
            };
            spi.queue(std::move(write));
        }
    };

    // A line of a frame with run 0 must be black and is not compared with the model. Lines between
    // the start of the check and the first checked frame are not judged, because that frame's run
    // may have been latched before the configuration.
    auto run_line_taken = [&](const ReceivedLine& l, const ReceivedLine& r) {
        if (run_schedule.empty()) return false;
        auto it = run_frame_of_raster.find(left_frame_index);
        if (it == run_frame_of_raster.end()) return true;
        RunFrame& frame = run_frames[it->second];
        for (int eye = 0; eye < 2; ++eye) {
            const ReceivedLine& line = eye ? r : l;
            ++frame.lines[eye];
            frame.black[eye] += std::all_of(line.pixels.begin(), line.pixels.end(), [](uint32_t p) { return p == 0; });
        }
        return !expected_run(it->second);
    };

    auto run_line_found = [&](int eye, const ReceivedLine& line, const LineFinding& found) {
        auto it = run_frame_of_raster.find(left_frame_index);
        if (run_schedule.empty() || it == run_frame_of_raster.end()) return;
        RunFrame& frame = run_frames[it->second];
        if (!found.matched) ++frame.unmatched;
        else frame.shown.push_back({eye, line.line, found});
    };

    // Split pairs of a frame from the model. A line that looks the same with a layer or the world
    // layers masked or shown (a black line above the source, for one) takes the state that the
    // other lines of the frame show, since the layers are latched for the frame and no input is
    // lost, and the pose of the nearest line of its eye. Returns -1 with the reason when the lines
    // of the frame disagree or none decides.
    auto run_frame_splits = [&](const RunFrame& frame, std::string& why) -> int {
        int state[kStored + 1];
        for (int d = 0; d <= kStored; ++d) {
            state[d] = -1;
            for (const auto& s : frame.shown) {
                bool open = d < kStored ? s.found.mask_ambiguous[d] : s.found.world_ambiguous;
                if (open) continue;
                int value = d < kStored ? (s.found.frames[d].shown() ? 1 : 0) : (s.found.world_masked ? 1 : 0);
                if (state[d] >= 0 && state[d] != value) {
                    why = d < kStored ? format("%s shown on some lines, masked on others", kLayerNames[d])
                                      : std::string("world layers masked on some lines only");
                    return -1;
                }
                state[d] = value;
            }
            if (state[d] < 0) {
                why = d < kStored ? format("no line tells whether %s is shown", kLayerNames[d])
                                  : std::string("no line tells whether the world layers are masked");
                return -1;
            }
        }
        int total = 0;
        for (const auto& s : frame.shown) {
            LineFinding f = s.found;
            for (int layer = 0; layer < kStored; ++layer)
                if (f.mask_ambiguous[layer] && f.frames[layer].shown() != (state[layer] == 1))
                    f.frames[layer] = state[layer] ? LayerFrame{0, 0} : LayerFrame{};
            f.world_masked = state[kStored] == 1;
            if (f.world_masked) {
                f.serial = -1;
            } else if (f.serial < 0 || f.pose_ambiguous || f.world_ambiguous) {
                unsigned distance = UINT32_MAX;
                for (const auto& o : frame.shown) {
                    if (o.eye != s.eye || o.found.serial < 0 || o.found.pose_ambiguous || o.found.world_ambiguous)
                        continue;
                    unsigned d = o.line > s.line ? o.line - s.line : s.line - o.line;
                    if (d < distance) {
                        distance = d;
                        f.serial = o.found.serial;
                    }
                }
                if (distance == UINT32_MAX) {
                    why = format("no line of eye %d tells its pose", s.eye);
                    return -1;
                }
            }
            total += reference.splits(s.eye, static_cast<int>(s.line), f);
        }
        return total;
    };

    // LINE CHECK
    struct Pending {
        bool valid = false;
        ReceivedLine line;
    };
    Pending pending[2];
    Preferred preferred;
    for (auto& f : preferred.frames) f = LayerFrame{};
    unsigned shown_mask = reference.stored_layers_shown();
    auto world_layer = [&](int layer) { return (shown_mask >> layer & 1) && model_regs.world(layer); };

    auto compare_pair = [&]() {
        const ReceivedLine& l = pending[0].line;
        const ReceivedLine& r = pending[1].line;
        pending[0].valid = pending[1].valid = false;

        uint64_t skew = l.start_ps > r.start_ps ? l.start_ps - r.start_ps : r.start_ps - l.start_ps;
        if (skew > static_cast<uint64_t>(kPixelPs))
            checks.fail("panels within one pixel clock", format("line %u starts %.3f ns apart", l.line, skew / 1000.0));
        if (l.start_ps < check_from_ps || finished) return;
        if (run_line_taken(l, r)) return;

        LineFinding found[2];
        for (int eye = 0; eye < 2; ++eye) {
            const ReceivedLine& line = eye ? r : l;
            found[eye] = reference.check(eye, static_cast<int>(line.line), line.pixels, line.start_ps, preferred);
            ++lines_checked;
            bool matched = found[eye].matched;
            // A black line that the model draws with every input live and a fresh pose was not finished,
            // even where masking every layer reproduces it.
            bool inputs_live = true;
            for (const auto& s : sources)
                inputs_live &= !s.lost && (s.return_ps == UINT64_MAX || s.returned_ps != UINT64_MAX);
            const CommittedPose* newest = reference.newest_pose(line.start_ps);
            if (matched && found[eye].black && inputs_live && !in_reset_window("", line.start_ps) && newest &&
                newest->commit_ps >= board_reset_until && line.end_ps - newest->commit_ps < 2 * kMs &&
                !reference.newest_black(eye, static_cast<int>(line.line), line.start_ps, found[eye].missing))
                matched = found[eye].matched = false;
            run_line_found(eye, line, found[eye]);
            if (matched && found[eye].missing) {
                // the line is the model's with a layer left out
                ++lines_missing;
                missing_layers |= found[eye].missing;
            } else if (matched) {
                ++lines_matched;
            } else if (found[eye].black && in_reset_window("", line.start_ps)) {
                // black from a domain reset until the picture is due back
                ++lines_black;
                for (auto& d : resets)
                    if (d.layer < 0 && d.window(line.start_ps)) ++d.black_lines;
            } else if (found[eye].black) {
                // A line that was not finished in time is shown black. So is a line whose every
                // layer the design left out, which the underrun counters tell apart.
                ++lines_black;
                checks.fail("no line shown black where the model has a picture",
                            format("eye %d line %u at %.3f us shown black", eye, line.line, line.start_ps / 1e6));
            } else {
                const LineFinding& f = found[eye];
                checks.fail("pixels bit-exact against the model",
                            format("eye %d line %u at %.3f us: %u pixels differ from every candidate, first x %u got "
                                   "%06x expected %06x (scene %s, sensor %s, symbology %s, serial %d, world masked "
                                   "%d)",
                                   eye, line.line, line.start_ps / 1e6, f.bad_pixels, f.first_bad, f.got, f.expected,
                                   f.frames[0].text().c_str(), f.frames[1].text().c_str(), f.frames[2].text().c_str(),
                                   f.serial, f.world_masked));
                if (explain_log && explained < 40) {
                    ++explained;
                    reference.explain(explain_log, eye, static_cast<int>(line.line), line.pixels, f, 24);
                }
            }
            if (line_log) {
                const LineFinding& f = found[eye];
                std::fprintf(line_log, "%d %u %.3f %d %s %s %s %d %d %u %u %u %d\n", eye, line.line,
                             line.start_ps / 1e6, f.matched, f.frames[0].text().c_str(), f.frames[1].text().c_str(),
                             f.frames[2].text().c_str(), f.serial, f.world_masked, f.layer_mask, f.missing,
                             f.bad_pixels, f.black);
            }
        }
        // The next line's search starts from this one's schedule. Where one eye is black or wrong,
        // the other eye's finding is taken, because after a run of black lines of one eye a stale
        // start (every layer masked, the alerts left out) is several frames and a pose away from
        // the other eye's next line, which the search then may not reach.
        auto prefer = [&](const LineFinding& f) {
            for (int layer = 0; layer < kStored; ++layer)
                if (!f.frame_ambiguous[layer] || !f.mask_ambiguous[layer]) preferred.frames[layer] = f.frames[layer];
            if (!f.pose_ambiguous) preferred.serial = f.serial;
            preferred.world_masked = f.world_masked;
            preferred.missing = f.missing;
        };
        if (!found[0].matched || !found[1].matched) {
            for (int eye = 0; eye < 2; ++eye)
                if (found[eye].matched && !found[eye].black) prefer(found[eye]);
            return;
        }

        // BOTH EYES
        // A part of the schedule that a line cannot tell is not compared.
        std::string differ;
        for (int layer = 0; layer < kStored; ++layer) {
            bool frame_known = !found[0].frame_ambiguous[layer] && !found[1].frame_ambiguous[layer];
            bool mask_known = !found[0].mask_ambiguous[layer] && !found[1].mask_ambiguous[layer];
            bool shown0 = found[0].frames[layer].shown(), shown1 = found[1].frames[layer].shown();
            if ((mask_known && shown0 != shown1) ||
                (frame_known && shown0 && shown1 && found[0].frames[layer] != found[1].frames[layer]))
                differ += format(" %s %s and %s", kLayerNames[layer], found[0].frames[layer].text().c_str(),
                                 found[1].frames[layer].text().c_str());
        }
        if (!found[0].pose_ambiguous && !found[1].pose_ambiguous && found[0].serial != found[1].serial)
            differ += format(" serials %d and %d", found[0].serial, found[1].serial);
        if (!found[0].world_ambiguous && !found[1].world_ambiguous && found[0].world_masked != found[1].world_masked)
            differ += " world mask";
        if (!differ.empty())
            checks.fail("both eyes show one pose and one frame of each source", format("line %u:", l.line) + differ);

        // After a clk_mem reset the picture is back only with a scene frame sent after the release.
        for (auto& d : resets)
            if (d.layer < 0 && d.end_ps != UINT64_MAX && l.start_ps > d.end_ps && d.first_picture_ps == UINT64_MAX &&
                found[0].frames[0].shown() && !found[0].world_masked && !found[0].black &&
                (d.domain != "mem" || found[0].frames[0].frame >= sources[0].first_frame_after_reset))
                d.first_picture_ps = l.start_ps;
        int pose_eye = found[0].pose_ambiguous ? 1 : 0;
        const LineFinding& posed = found[pose_eye];
        if (schedule_log)
            std::fprintf(schedule_log, "%u %d %d %u\n", l.line, posed.serial < 0 ? 0 : posed.serial,
                         found[0].world_masked, found[0].layer_mask);

        // POSE AGE
        // A line is masked for pose age only when no pose younger than 2 ms at its end could have been
        // taken. It is started at most five lines before it is shown, so a pose committed before that
        // was available to it. While a world layer that was shown before may be masked for its input,
        // a masked world layer and a masked input look alike.
        bool world_input_masked = false;
        for (int layer = 0; layer < kStored; ++layer)
            world_input_masked |= world_layer(layer) && sources[layer].mask_allowed && sources[layer].seen_shown;
        for (int eye = 0; eye < 2; ++eye) {
            if (!found[eye].world_masked || found[eye].world_ambiguous || world_input_masked) continue;
            const ReceivedLine& line = eye ? r : l;
            uint64_t earliest_start = line.start_ps - std::min(line.start_ps, static_cast<uint64_t>(5 * kLinePs));
            const CommittedPose* fresh = reference.newest_pose(earliest_start);
            Checks::Item& item = checks.item("world layers masked only for a pose of 2 ms or more");
            // a reset sets the age to its limit, so poses from before it do not count
            if (fresh && fresh->commit_ps >= board_reset_until && line.end_ps - fresh->commit_ps < 2 * kMs)
                checks.fail(item.name, format("eye %d line %u at %.3f us masked, serial %u was %.3f ms old", eye,
                                              line.line, line.start_ps / 1e6, fresh->serial,
                                              (line.end_ps - fresh->commit_ps) / 1e9));
        }

        // pose age at the last pixel of the later panel
        if (posed.serial >= 0 && !posed.world_masked && !posed.pose_ambiguous) {
            const CommittedPose* pose = reference.pose_by_serial(posed.serial, l.start_ps);
            uint64_t end = std::max(l.end_ps, r.end_ps) + static_cast<uint64_t>(kPixelPs);
            if (pose) {
                double age_ms = (end - pose->commit_ps) / 1e9;
                Checks::Item& item = checks.item("no emitted pixel uses a pose of 2 ms or more");
                if (age_ms >= 2.0)
                    checks.fail(item.name, format("line %u shows serial %d at %.3f ms", l.line, posed.serial, age_ms));
                if (age_ms > oldest_pose_ms) {
                    oldest_pose_ms = age_ms;
                    checks.pass(item.name, format("oldest %.3f ms", age_ms));
                    if (item.pass) item.detail = format("oldest %.3f ms", age_ms);
                }
            }
        }

        // LAYERS
        for (int layer = 0; layer < kStored; ++layer) {
            if (!(shown_mask >> layer & 1)) continue;
            Source& s = sources[layer];
            int eye = found[0].mask_ambiguous[layer] ? 1 : 0;
            const LineFinding& f = found[eye];
            if (f.mask_ambiguous[layer]) continue;
            LayerFrame shown = f.frames[layer];
            if (!shown.shown()) {
                ++s.masked_lines;
                if (!s.mask_allowed)
                    checks.fail(std::string(kLayerNames[layer]) + " masked only while its input is lost or reset",
                                format("line %u at %.3f us masked", l.line, l.start_ps / 1e6));
                continue;
            }
            ++s.shown_lines;
            s.seen_shown = true;

            // a lost layer is masked from the next line started until a frame sent after the return
            bool old_frame = s.lost || (s.return_ps != UINT64_MAX && s.returned_ps == UINT64_MAX &&
                                        shown.frame < s.return_frame);
            if (old_frame && s.loss_ps != UINT64_MAX && l.start_ps > s.loss_ps + 145 * kUs)
                checks.fail(std::string(kLayerNames[layer]) + " masked within 145 us of its loss",
                            format("line %u at %.3f us shows frame %s, lost at %.3f us", l.line, l.start_ps / 1e6,
                                   shown.text().c_str(), s.loss_ps / 1e6));
            if (old_frame) continue;
            if (s.memory_reset && shown.frame < s.first_frame_after_reset) {
                if (l.start_ps > s.memory_reset_ps + 145 * kUs)
                    checks.fail(std::string(kLayerNames[layer]) + " masked within 145 us of the clk_mem reset",
                                format("line %u at %.3f us shows frame %s, reset at %.3f us", l.line,
                                       l.start_ps / 1e6, shown.text().c_str(), s.memory_reset_ps / 1e6));
                continue;
            }
            s.memory_reset = false;
            if (f.frame_ambiguous[layer]) continue;

            // back after a return: the first line on a frame sent after it
            if (s.return_ps != UINT64_MAX && s.returned_ps == UINT64_MAX && shown.frame >= s.return_frame) {
                s.returned_ps = l.start_ps;
                double took = (l.start_ps - s.return_ps) / 1e9, allowed = 2 * s.frame_ps / 1e9;
                s.worst_return_ms = std::max(s.worst_return_ms, took);
                ++s.returns_seen;
                std::string item = std::string(kLayerNames[layer]) + " back within two source frames of its return";
                std::string text = format("back %.3f ms after the source, allowed %.3f ms, frame %s", took, allowed,
                                          shown.text().c_str());
                std::printf("%.3f us: %s layer back, %s\n", l.start_ps / 1e6, kLayerNames[layer], text.c_str());
                if (took > allowed) checks.fail(item, text);
                else checks.pass(item, text);
            }
            if (s.return_ps == UINT64_MAX || s.returned_ps != UINT64_MAX) s.mask_allowed = false;

            // frame order
            int64_t effective = shown.frame + (shown.split > 0 ? 1 : 0);
            auto& per = s.per_output_frame[left_frame_index];
            if (per.second && per.first != shown)
                checks.fail(std::string("one frame of each source per output frame"),
                            format("output frame %lld shows %s frames %s and %s", (long long)left_frame_index,
                                   kLayerNames[layer], per.first.text().c_str(), shown.text().c_str()));
            if (s.last_shown.shown() && effective < s.last_shown.frame + (s.last_shown.split > 0 ? 1 : 0))
                checks.fail("source frames shown in order",
                            format("%s frame %s after %s", kLayerNames[layer], shown.text().c_str(),
                                   s.last_shown.text().c_str()));
            s.last_shown = shown;
            per.first = shown;
            ++per.second;
        }

        for (int layer = 0; layer < kStored; ++layer) {
            int eye = found[0].frame_ambiguous[layer] && found[0].mask_ambiguous[layer] ? 1 : 0;
            if (!found[eye].frame_ambiguous[layer] || !found[eye].mask_ambiguous[layer])
                preferred.frames[layer] = found[eye].frames[layer];
        }
        if (!posed.pose_ambiguous) preferred.serial = posed.serial;
        preferred.world_masked = found[0].world_masked;
        preferred.missing = found[0].missing;
    };

    auto on_line = [&](int eye, const ReceivedLine& line) {
        if (audit && std::all_of(line.pixels.begin(), line.pixels.end(), [](uint32_t p) { return p == 0; }))
            std::printf("audit: eye %d line %u at %.3f us is black\n", eye, line.line, line.start_ps / 1e6);
        if (pending[eye].valid)
            checks.fail("panels within one pixel clock",
                        std::string(eye ? "right" : "left") + " panel line without a partner on the other panel");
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

        // the finished frame: each layer must show the newest frame of its source published before its latch
        uint64_t latch = output_frame_start.count(left_frame_index - 1)
                             ? output_frame_start[left_frame_index - 1] - static_cast<uint64_t>(2 * kLinePs)
                             : 0;
        for (int layer = 0; layer < kStored && latch; ++layer) {
            auto it = sources[layer].per_output_frame.find(left_frame_index - 1);
            if (it == sources[layer].per_output_frame.end() || !it->second.second) continue;
            const LayerFrame& shown = it->second.first;
            int64_t effective = shown.frame + (shown.split > 0 ? 1 : 0);
            int64_t newest = -1;
            for (int64_t f = effective + 1; reference.frame_known(layer, f); ++f)
                if (reference.frame_end(layer, f) + 100 * kUs < latch) newest = f;
            if (newest > effective)
                checks.fail("each output frame shows the newest published frame of each source",
                            format("output frame %lld shows %s frame %s, frame %lld was complete",
                                   (long long)it->first, kLayerNames[layer], shown.text().c_str(), (long long)newest));
        }

        // events placed in this frame
        auto range = frame_events.equal_range(frames_checked);
        for (auto it = range.first; it != range.second; ++it)
            timers.at(t + static_cast<uint64_t>(it->second.first * output_frame_ps), it->second.second);

        bool resets_done = true;
        for (auto& d : resets) {
            if (d.end_ps != UINT64_MAX && t > d.end_ps) ++d.frames_after;
            resets_done &= d.frames_after > 2 || d.not_forced;
        }
        bool returns_done = true;
        for (const auto& s : sources) returns_done &= s.lost == false && (s.return_ps == UINT64_MAX ||
                                                                          s.returned_ps != UINT64_MAX ||
                                                                          t > s.return_ps + 3 * s.frame_ps);
        if (++frames_checked > frames_to_check && resets_done && returns_done && frame_events.upper_bound(
                frames_checked - 1) == frame_events.end() && !final_read_queued) {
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

    // The run schedule's reads go ahead of the final counter read queued in the same frame.
    auto harness_frame = left.on_frame;
    left.on_frame = [&, harness_frame](uint64_t frame, uint64_t t) {
        run_frame_start(t);
        harness_frame(frame, t);
    };

    // SOURCE LOSS AND RETURN
    // stop: the clock stops. short: lines too short to carry a horizontal sync. idle: a running clock
    // with no syncs and no data enable. Each source comes back at another raster position.
    auto lose = [&](int layer, const Loss& loss) {
        Source& s = sources[layer];
        if (s.lost) return;
        s.lost = true;
        s.mask_allowed = true;
        s.loss_ps = now;
        s.return_ps = s.returned_ps = UINT64_MAX;
        ++s.returns_due;
        if (layer == 0) scene.stop();
        ParallelSource& p = layer == 1 ? sensor : symbol;
        if (layer > 0 && loss.kind == "stop") p.stop();
        if (layer > 0 && loss.kind == "short") p.set_break(ParallelSource::Break::Short);
        if (layer > 0 && loss.kind == "idle") p.set_break(ParallelSource::Break::Idle);
        std::printf("%.3f us: %s source lost (%s) for %.0f us\n", now / 1e6, s.name.c_str(), loss.kind.c_str(),
                    loss.length_us);
        timers.at(now + static_cast<uint64_t>(loss.length_us * kUs), [&, layer, loss]() {
            Source& s = sources[layer];
            uint64_t frame = source_frame(layer) + 1;
            unsigned line = (vlines / 2 + 1 + 7 * s.returns_due) % vlines;
            if (layer == 0) scene.start(now, line, 1100, 5, frame);
            else if (loss.kind == "stop") (layer == 1 ? sensor : symbol).start(now, line, 700, frame);
            else (layer == 1 ? sensor : symbol).jump(line, 700, frame);
            s.lost = false;
            s.return_ps = now;
            s.return_frame = static_cast<int64_t>(frame);
            reference.source_returned(layer, frame, line, now);
            std::printf("%.3f us: %s source returns at line %u of frame %llu\n", now / 1e6, s.name.c_str(), line,
                        (unsigned long long)frame);
        });
    };
    for (int layer = 0; layer < kStored; ++layer)
        for (const Loss& loss : sources[layer].losses)
            frame_events.insert({loss.at.frame, {loss.at.phase, [&, layer, loss]() { lose(layer, loss); }}});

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
            for (auto& s : sources) s.mask_allowed = true;
            std::printf("%.3f us: board reset asserted\n", now / 1e6);
            timers.at(now + length, [&]() {
                ports::rst_n(top.get(), true);
                sdram_a.controller_reset(now, false);
                sdram_b.controller_reset(now, false);
                for (int layer = 0; layer < kStored; ++layer)
                    reference.source_returned(layer, source_frame(layer), source_line(layer) + 1, now);
                std::printf("%.3f us: board reset released\n", now / 1e6);
                // a transfer whose chip select falls as the reset ends, then the configuration again
                SpiTransfer first = spi_read(0x0000, 1);
                first.urgent = true;
                first.label = "ID at release";
                first.done = [&](const SpiTransfer& x) {
                    uint32_t word = x.read_word(0);
                    // Not taken shows as an undriven line (all ones) or as the zeros of a port that
                    // came out of reset with the chip select already low.
                    std::string item = "transfer at the board reset release is taken whole or not at all";
                    if (word != kId && word != 0xFFFFFFFFu && word != 0) checks.fail(item, format("read 0x%08x", word));
                    else checks.pass(item, word == kId ? "taken" : word ? "ignored, spi_miso undriven" : "ignored, zeros");
                };
                spi.queue(std::move(first));
                queue_config(now + 20 * kUs, false);
            });
        });
    }

    // DOMAIN RESET
    // clk_mem: the SDRAM parts owe no refresh while the controller is held. clk_warp: the host port
    // drops the transfer under way. clk_pix: the panels restart at the next frame. clk_scene,
    // clk_sensor, clk_symbol: the layer is lost and returns as after a loss. In every domain a
    // register read starts in the first clock after the release, with no other transfer under way.
    // Every synchronizer of the domain that the pins reach is held, including those inside the units.
    auto default_scopes = [](const std::string& domain) -> std::string {
        // The writers' copies in the source domains take the same asynchronous reset as clk_mem, so
        // they are held with it and each capture sees the reset as the design would.
        if (domain == "mem")
            return "mem_reset cache_mem_reset mem_system.u_rst_buffers mem_system.u_rst_port_a "
                   "mem_system.u_rst_port_b mem_system.*.u_rst_mem mem_system.*.u_rst_mem_at_source";
        if (domain == "warp") return "warp_reset warp_scan_reset";
        if (domain == "pix") return "pix_reset pix_scan_reset";
        if (domain == "scene") return "scene_reset";
        if (domain == "sensor") return "sensor_reset";
        if (domain == "symbol") return "symbol_reset";
        return "";
    };
    auto domain_clock_ps = [](const std::string& domain) {
        return domain == "mem" ? 1e6 / 120.0 : domain == "warp" ? 1e6 / 90.0 : 1e6 / 65.0;
    };
    auto domain_layer = [](const std::string& domain) {
        return domain == "scene" ? 0 : domain == "sensor" ? 1 : domain == "symbol" ? 2 : -1;
    };
    std::vector<std::pair<std::string, const VerilatedScope*>> sync_scopes;
    for (const auto& entry : *context->scopeNameMap()) {
        const VerilatedScope* scope = entry.second;
        if (scope->varFind("chain_a") && std::string(entry.first).rfind("TOP.hmd_top.", 0) == 0)
            sync_scopes.push_back({std::string(entry.first).substr(12), scope});
    }
    // RING BUFFERS
    // Each buffer manager publishes the origin of a ring buffer with it, and the line check takes
    // the source frame and first row from it and the return.
    struct RingProbe {
        int layer = -1;
        const uint8_t* valid = nullptr;
        const uint16_t* origin = nullptr;
        bool last = false;
    };
    std::vector<RingProbe> ring_probes;
    for (const auto& entry : *context->scopeNameMap()) {
        std::string scope_name = entry.first;
        const VerilatedVar* valid = entry.second->varFind("ring_valid");
        const VerilatedVar* origin = entry.second->varFind("ring_origin");
        size_t at = scope_name.find("g_buffers");
        if (!valid || !origin || at == std::string::npos) continue;
        size_t digit = scope_name.find_first_of("0123456789", at);
        RingProbe probe;
        probe.layer = digit == std::string::npos ? -1 : scope_name[digit] - '0';
        probe.valid = static_cast<const uint8_t*>(valid->datap());
        probe.origin = static_cast<const uint16_t*>(origin->datap());
        if (probe.layer >= 0 && probe.layer < kStored) ring_probes.push_back(probe);
    }
    if (ring_probes.size() != static_cast<size_t>(kStored))
        checks.fail("every ring buffer belongs to a return",
                    format("%zu of 3 buffer managers with public ring_valid and ring_origin found", ring_probes.size()));
    auto observe_rings = [&]() {
        for (auto& probe : ring_probes) {
            bool valid = *probe.valid & 1;
            if (valid && !probe.last) {
                unsigned origin = *probe.origin & 0x3FF;
                LayerFrame ring = reference.ring_published(probe.layer, origin, now);
                std::string item = "every ring buffer belongs to a return";
                std::string text = format("%s ring buffer published at %.3f us with origin %u", kLayerNames[probe.layer],
                                          now / 1e6, origin);
                if (!ring.shown()) {
                    checks.fail(item, text + " after no return");
                } else {
                    checks.pass(item);
                    std::printf("%.3f us: %s holds frame %s\n", now / 1e6, text.c_str(), ring.text().c_str());
                }
            }
            probe.last = valid;
        }
    };

    // clk_mem: every stored layer is masked from the next line started until a frame sent after the
    // release is published and latched. Lines started before the reset may still be shown.
    auto memory_reset_begin = [&]() {
        sdram_a.controller_reset(now, true);
        sdram_b.controller_reset(now, true);
        for (auto& s : sources) {
            s.mask_allowed = true;
            s.memory_reset = true;
            s.memory_reset_ps = now;
            s.first_frame_after_reset = INT64_MAX;
        }
    };

    // every writer starts again as after a return
    auto memory_reset_end = [&]() {
        sdram_a.controller_reset(now, false);
        sdram_b.controller_reset(now, false);
        for (int layer = 0; layer < kStored; ++layer) {
            reference.source_returned(layer, source_frame(layer), source_line(layer) + 1, now);
            sources[layer].first_frame_after_reset = static_cast<int64_t>(source_frame(layer));
        }
    };

    auto domain_reset_end = [&](DomainReset& d) {
        d.end_ps = now;
        std::printf("%.3f us: %s reset ends\n", now / 1e6, d.domain.c_str());
        if (d.domain == "mem") memory_reset_end();
        if (d.domain == "warp") board_reset_until = now;
        if (d.layer >= 0) {
            Source& s = sources[d.layer];
            s.lost = false;
            s.return_ps = now;
            s.returned_ps = UINT64_MAX;
            s.return_frame = static_cast<int64_t>(source_frame(d.layer));
            reference.source_returned(d.layer, source_frame(d.layer), source_line(d.layer) + 1, now);
        }
        spi.paused = false;
        SpiTransfer first = spi_read(0x0000, 3);
        first.urgent = true;
        first.not_before_ps = now;
        first.label = "ID and STATUS after the domain reset";
        std::string item = "register read in the first clock after each domain reset";
        DomainReset* reset = &d;
        first.done = [&, item, reset](const SpiTransfer& x) {
            double delay_ns = (x.start_ps - reset->end_ps) / 1e3;
            std::string text = format("%s: read 0x%08x, STATUS 0x%x, chip select fell %.1f ns after the release",
                                      reset->domain.c_str(), x.read_word(0), x.read_word(2), delay_ns);
            if (x.read_word(0) != kId) checks.fail(item, text);
            else if (delay_ns * 1e3 > reset->clock_ps)
                checks.fail(item, text + format(", one clock is %.1f ns", reset->clock_ps / 1e3));
            else checks.pass(item, text);
        };
        spi.queue_front(std::move(first));
        // the host commits a pose at once, so the first frame after a clk_warp reset shows the world layers
        if (d.domain == "warp") queue_pose(now);
    };
    std::function<void(DomainReset&)> domain_reset_begin = [&](DomainReset& d) {
        // A transfer under way finishes first, so that the read after the release finds the port free.
        // A clk_warp reset drops it instead.
        if (spi.active() && d.domain != "warp") {
            timers.at(now + 2 * kUs, [&]() { domain_reset_begin(d); });
            return;
        }
        const char* names[3] = {"chain_a", "chain_b", "chain_c"};
        for (size_t n = 0; n < d.patterns.size(); ++n) {
            unsigned matched = 0;
            for (const auto& s : sync_scopes) {
                if (fnmatch(d.patterns[n].c_str(), s.first.c_str(), 0) != 0) continue;
                uint8_t* found[3];
                for (int i = 0; i < 3; ++i) found[i] = static_cast<uint8_t*>(s.second->varFind(names[i])->datap());
                const VerilatedVar* clock = s.second->varFind("clk");
                if (!clock) continue;
                if (!d.clock) {
                    for (int i = 0; i < 3; ++i) d.chains[i] = found[i];
                    d.clock = static_cast<const uint8_t*>(clock->datap());
                }
                d.held.insert(d.held.end(), found, found + 3);
                std::printf("%.3f us: %s reset holds %s\n", now / 1e6, d.domain.c_str(), s.first.c_str());
                ++matched;
            }
            if (!matched) {
                checks.fail("domain reset forced", format("%s: no synchronizer (hmd_reset_sync with public chain_a, "
                                                          "chain_b, chain_c and clk) matches %s",
                                                          d.domain.c_str(), d.patterns[n].c_str()));
                d.not_forced = true;
                d.held.clear();
                d.clock = nullptr;
                return;
            }
        }
        // synchronizers that are not held, to tell which of them run on the domain's clock
        for (const auto& s : sync_scopes) {
            uint8_t* chain = static_cast<uint8_t*>(s.second->varFind("chain_a")->datap());
            const VerilatedVar* clock = s.second->varFind("clk");
            if (clock && std::find(d.held.begin(), d.held.end(), chain) == d.held.end())
                d.others.push_back({s.first, static_cast<const uint8_t*>(clock->datap())});
        }
        d.others_same.assign(d.others.size(), true);
        d.holding = true;
        d.assert_ps = now;
        d.clock_level = *d.clock & 1;
        if (d.domain == "mem") memory_reset_begin();
        if (d.domain == "warp") {
            spi.abort(now);
            board_reset_until = UINT64_MAX;
        } else {
            spi.paused = true;
        }
        if (d.domain == "pix") {
            left.resync();
            right.resync();
        }
        if (d.layer >= 0) {
            Source& s = sources[d.layer];
            s.lost = true;
            s.mask_allowed = true;
            s.loss_ps = now;
            s.return_ps = s.returned_ps = UINT64_MAX;
            ++s.returns_due;
        }
        std::printf("%.3f us: %s domain held for %u clocks (%zu synchronizers)\n", now / 1e6, d.domain.c_str(),
                    d.hold_clocks, d.held.size() / 3);
    };
    {
        std::vector<std::string> domains = split(settings.text("domain_reset", ""), ",");
        std::vector<std::string> points = split(settings.text("domain_reset_at", ""), ",");
        for (size_t n = 0; n < domains.size(); ++n) {
            DomainReset d;
            d.domain = domains[n];
            d.layer = domain_layer(d.domain);
            d.clock_ps = domain_clock_ps(d.domain);
            std::string scopes = default_scopes(d.domain);
            if (scopes.empty()) {
                std::printf("FAIL domain_reset %s is not scene, sensor, symbol, mem, warp or pix\n0 passed, 1 "
                            "failed\n", d.domain.c_str());
                return 1;
            }
            d.patterns = split(settings.text("domain_reset_scopes_" + d.domain,
                                             settings.text("domain_reset_scopes", scopes)), " ,");
            d.hold_clocks = static_cast<unsigned>(settings.number("domain_reset_clocks", 64));
            // clk_warp and clk_pix: the picture is back in the next output frame, by its first lines that
            // show the scene. clk_mem: each layer returns as after a loss, within two source frames.
            double next_frame_ms = ((vlines + 38) + 10) * kLinePs / 1e9;
            d.allowed_ms = settings.number("domain_return_ms", d.domain == "mem" ? 2 * sources[0].frame_ps / 1e9
                                                                                 : next_frame_ms);
            resets.push_back(d);
            DomainReset* reset = &resets.back();
            if (n < points.size()) {
                std::vector<std::string> f = split(points[n], ":");
                FramePoint at{static_cast<unsigned>(std::stoul(f.at(0))), f.size() > 1 ? std::stod(f[1]) : 0.0};
                frame_events.insert({at.frame, {at.phase, [&, reset]() { domain_reset_begin(*reset); }}});
            } else {
                uint64_t at = static_cast<uint64_t>(settings.number("domain_reset_ms", 9.0) * kMs);
                timers.at(at, [&, reset]() { domain_reset_begin(*reset); });
            }
        }
    }

    // CLOCK STOPS
    // osc_stop N:phase:us stops osc_clk with rst_n high. The system and output PLLs lose lock and the
    // design resets clk_mem, clk_warp and clk_pix by itself, so the harness forces nothing and only
    // watches the chains of the top's synchronizers. scene_stop N:phase:us stops the scene clock as a
    // loss, which unlocks the scene PLL, and watches rst_scene. Each stop waits until the host port is
    // idle, so that no pose commit is cut and the read after the release finds the port free.
    struct ClockStop {
        std::string clock;                    // osc or scene
        FramePoint at;
        double length_us = 0;
        std::vector<DomainReset*> domains;
        std::vector<uint32_t> before, after;  // host registers around the stop
        uint64_t stop_ps = UINT64_MAX;
    };
    std::deque<ClockStop> clock_stops;
    const double warp_clock_ps = 1e6 / 90.0;

    // registers the case wrote, as the register map stores them
    auto stored_value = [](uint32_t address, uint32_t value) -> uint32_t {
        auto field = [](uint32_t v) { return std::min<uint32_t>(v & 0x1FF, 256); };
        if (address == 0x0001) return value & 0x7;
        if (address >= 0x0100 && address <= 0x0103) return value & (address == 0x0103 ? 0x5 : 0x7);
        if (address >= 0x0104 && address <= 0x0107) return field(value);
        if (address >= 0x0108 && address <= 0x010B)
            return field(value) | field(value >> 9) << 9 | field(value >> 18) << 18;
        if (address == 0x0110) return value & 0xFFFF;
        if (address == 0x0111 || address == 0x0112) return value & 0x3FFFF;
        return value;
    };
    std::map<uint32_t, uint32_t> written = {{0x0001, 0x7}, {0x0007, vlines}};
    for (const auto& w : regs) written[w.address] = stored_value(w.address, w.value);
    auto register_name = [](uint32_t address) -> std::string {
        const char* low[8] = {"ID", "CONTROL", "STATUS", "UNDERRUN_LEFT", "UNDERRUN_RIGHT", "SPLIT_COUNT",
                              "FAULT_COUNT", "TEST_VLINES"};
        const char* layered[3] = {"LAYER_CTRL", "ALPHA", "TINT"};
        const char* projection[3] = {"PROJ_F", "PROJ_CX", "PROJ_CY"};
        if (address < 8) return low[address];
        if (address >= 0x0100 && address < 0x010C)
            return format("%s[%u]", layered[(address - 0x0100) / 4], (address - 0x0100) % 4);
        if (address >= 0x0110 && address < 0x0113) return projection[address - 0x0110];
        if (address == 0x0129) return "POSE_SERIAL";
        return format("0x%04x", address);
    };

    // The three reads go to the front of the queue in this order, ahead of any pose frame.
    const std::vector<std::pair<uint32_t, unsigned>> state_reads = {{0x0000, 8}, {0x0100, 19}, {0x0129, 1}};
    auto state_index = [&](uint32_t address) {
        int base = 0;
        for (const auto& r : state_reads) {
            if (address >= r.first && address < r.first + r.second) return base + static_cast<int>(address - r.first);
            base += static_cast<int>(r.second);
        }
        return -1;
    };
    auto queue_state_reads = [&](std::vector<uint32_t>* words, uint64_t not_before,
                                 std::function<void(const SpiTransfer&)> first_done, std::function<void()> all_done) {
        words->clear();
        for (size_t n = state_reads.size(); n-- > 0;) {
            SpiTransfer read = spi_read(state_reads[n].first, state_reads[n].second);
            read.urgent = true;
            read.not_before_ps = not_before;
            read.label = n ? "registers around the clock stop" : "ID and registers after the clock stop";
            unsigned count = state_reads[n].second;
            bool last = n + 1 == state_reads.size();
            read.done = [=](const SpiTransfer& x) {
                for (unsigned i = 0; i < count; ++i) words->push_back(x.read_word(i));
                if (n == 0 && first_done) first_done(x);
                if (last && all_done) all_done();
            };
            spi.queue_front(std::move(read));
        }
    };

    // A scratch delay of the read after each release, to see the first-clock check fail.
    uint64_t late_read_ps = static_cast<uint64_t>(late_read_ns * kNs);
    std::string first_read_item = "register read in the first clk_warp clock after each PLL relock";
    auto check_first_read = [&, first_read_item](const SpiTransfer& x, const std::string& what, uint64_t release_ps) {
        double delay_ns = (x.start_ps - release_ps) / 1e3;
        std::string text = format("%s: ID 0x%08x, STATUS 0x%x, chip select fell %.1f ns after the release", what.c_str(),
                                  x.read_word(0), x.read_word(2), delay_ns);
        if (x.read_word(0) != kId) checks.fail(first_read_item, text);
        else if (delay_ns * 1e3 > warp_clock_ps)
            checks.fail(first_read_item, text + format(", one clk_warp clock is %.1f ns", warp_clock_ps / 1e3));
        else checks.pass(first_read_item, text);
    };

    // Registers and the committed pose must read as before the stop, the counts no lower.
    auto compare_state = [&](ClockStop& stop) {
        std::string kept = "registers keep their values over the osc_clk stop";
        std::string counted = "counters and fault record kept over the osc_clk stop";
        size_t words = 0;
        for (const auto& r : state_reads) words += r.second;
        if (stop.before.size() != words || stop.after.size() != words) {
            std::string text = format("%zu of %zu words read before the stop, %zu after", stop.before.size(), words,
                                      stop.after.size());
            checks.fail(kept, text);
            checks.fail(counted, text);
            return;
        }
        std::string wrong;
        unsigned compared = 0;
        for (const auto& [address, value] : written) {
            int i = state_index(address);
            if (i < 0) continue;
            ++compared;
            if (stop.before[i] != value)
                wrong += format(" %s 0x%x before the stop,", register_name(address).c_str(), stop.before[i]);
            if (stop.after[i] != value)
                wrong += format(" %s 0x%x after,", register_name(address).c_str(), stop.after[i]);
            if (stop.before[i] != value || stop.after[i] != value) wrong += format(" written 0x%x;", value);
        }
        int serial = state_index(0x0129);
        if ((stop.before[serial] & 0xFF) != (stop.after[serial] & 0xFF))
            wrong += format(" POSE_SERIAL %u before the stop, %u after;", stop.before[serial] & 0xFF,
                            stop.after[serial] & 0xFF);
        if (!wrong.empty()) checks.fail(kept, wrong.substr(1));
        else checks.pass(kept, format("%u registers as written and POSE_SERIAL %u on both sides of the stop",
                                      compared, stop.after[serial] & 0xFF));

        std::string lower, counts;
        for (uint32_t address = 0x0003; address <= 0x0006; ++address) {
            uint32_t a = stop.before[state_index(address)], b = stop.after[state_index(address)];
            bool dropped = address == 0x0006 ? (b & 0xFFFF) < (a & 0xFFFF) || (b >> 16) < (a >> 16) : b < a;
            std::string text = format(" %s 0x%x then 0x%x,", register_name(address).c_str(), a, b);
            counts += text;
            if (dropped) lower += text;
        }
        counts.pop_back();
        if (!lower.empty()) {
            lower.pop_back();
            checks.fail(counted, "lower after the stop:" + lower);
        } else {
            checks.pass(counted, counts.substr(1));
        }
    };

    auto watch_synchronizer = [&](ClockStop& stop, const std::string& domain, const std::string& scope) {
        DomainReset d;
        d.domain = domain;
        d.layer = domain_layer(domain);
        d.clock_ps = domain_clock_ps(domain);
        d.observed = true;
        // clk_mem resets with the others, so the picture is back as after a clk_mem reset
        d.allowed_ms = settings.number("domain_return_ms", 2 * sources[0].frame_ps / 1e9);
        for (const auto& s : sync_scopes) {
            const VerilatedVar* clock = s.second->varFind("clk");
            if (s.first != scope || !clock) continue;
            const char* names[3] = {"chain_a", "chain_b", "chain_c"};
            for (int i = 0; i < 3; ++i) d.chains[i] = static_cast<uint8_t*>(s.second->varFind(names[i])->datap());
            d.clock = static_cast<const uint8_t*>(clock->datap());
        }
        if (!d.clock) {
            checks.fail("clock stop watches its reset synchronizers",
                        format("%s stop: no synchronizer %s with public chains and clk", stop.clock.c_str(),
                               scope.c_str()));
            d.not_forced = true;
        }
        resets.push_back(d);
        stop.domains.push_back(&resets.back());
    };

    // ASSERTION AND RELEASE
    auto reset_asserted = [&](ClockStop& stop, DomainReset& d) {
        std::printf("%.3f us: rst_%s asserted, %.3f us after the %s stop\n", now / 1e6, d.domain.c_str(),
                    (now - stop.stop_ps) / 1e6, stop.clock.c_str());
        if (d.domain == "mem") memory_reset_begin();
    };
    auto reset_released = [&](ClockStop& stop, DomainReset& d) {
        std::printf("%.3f us: rst_%s released, %.3f us after the %s stop\n", now / 1e6, d.domain.c_str(),
                    (now - stop.stop_ps) / 1e6, stop.clock.c_str());
        if (d.domain == "mem") memory_reset_end();
        if (d.domain == "pix") {
            panels_undefined = false;
            pending[0].valid = pending[1].valid = false;
            left.resync();
            right.resync();
        }
        uint64_t release_ps = now;
        std::string what = format("%s stop, rst_%s", stop.clock.c_str(), d.domain.c_str());
        if (d.domain == "warp") {
            board_reset_until = now;
            spi.paused = false;
            ClockStop* held = &stop;
            queue_state_reads(
                &stop.after, now + late_read_ps,
                [&, what, release_ps](const SpiTransfer& x) { check_first_read(x, what, release_ps); },
                [&, held]() { compare_state(*held); });
            // the host commits a pose at once, so that the world layers come back with the picture
            queue_pose(now + late_read_ps);
        }
        if (d.domain == "scene") {
            spi.paused = false;
            SpiTransfer first = spi_read(0x0000, 3);
            first.urgent = true;
            first.not_before_ps = now + late_read_ps;
            first.label = "ID and STATUS after the scene stop";
            first.done = [&, what, release_ps](const SpiTransfer& x) { check_first_read(x, what, release_ps); };
            spi.queue_front(std::move(first));
        }
    };
    auto watch_clock_stops = [&]() {
        for (auto& stop : clock_stops)
            for (DomainReset* d : stop.domains) {
                if (!d->armed || !d->clock) continue;
                bool asserted = d->voted();
                if (asserted && !d->in_reset) {
                    d->in_reset = true;
                    reset_asserted(stop, *d);
                } else if (!asserted && d->in_reset) {
                    d->in_reset = false;
                    d->armed = false;
                    d->release_ps = d->end_ps = now;
                    reset_released(stop, *d);
                }
            }
    };

    // STOPS
    auto stop_osc = [&](ClockStop& stop) {
        stop.stop_ps = now;
        osc_level = false;
        ports::osc(top.get(), false);
        osc_next = now + stop.length_us * kUs;
        panels_undefined = true;
        board_reset_until = UINT64_MAX;
        for (DomainReset* d : stop.domains) {
            d->armed = true;
            d->assert_ps = now;
        }
        std::printf("%.3f us: osc_clk stops for %.1f us\n", now / 1e6, stop.length_us);
        timers.at(static_cast<uint64_t>(osc_next), [&]() { std::printf("%.3f us: osc_clk runs again\n", now / 1e6); });
    };
    std::function<void(ClockStop&)> stop_scene = [&](ClockStop& stop) {
        spi.paused = true;
        if (spi.active()) {
            timers.at(now + 1 * kUs, [&]() { stop_scene(stop); });
            return;
        }
        stop.stop_ps = now;
        for (DomainReset* d : stop.domains) {
            d->armed = true;
            d->assert_ps = now;
        }
        Loss loss;
        loss.at = stop.at;
        loss.length_us = stop.length_us;
        lose(0, loss);
    };
    for (const std::string& clock : {std::string("osc"), std::string("scene")})
        for (const std::string& item : split(settings.text(clock + "_stop", ""), ",")) {
            std::vector<std::string> f = split(item, ":");
            ClockStop stop;
            stop.clock = clock;
            stop.at = {static_cast<unsigned>(std::stoul(f.at(0))), f.size() > 1 ? std::stod(f[1]) : 0.0};
            stop.length_us = f.size() > 2 ? std::stod(f[2]) : 20.0;
            clock_stops.push_back(stop);
            ClockStop* added = &clock_stops.back();
            if (clock == "osc") {
                watch_synchronizer(*added, "mem", "mem_reset");
                watch_synchronizer(*added, "warp", "warp_reset");
                watch_synchronizer(*added, "pix", "pix_reset");
                // the registers are read first, then the port is held idle and the clock stopped
                frame_events.insert({stop.at.frame, {stop.at.phase, [&, added]() {
                    queue_state_reads(&added->before, now, nullptr, [&, added]() {
                        spi.paused = true;
                        timers.at(now + 1 * kUs, [&, added]() { stop_osc(*added); });
                    });
                }}});
            } else {
                watch_synchronizer(*added, "scene", "scene_reset");
                frame_events.insert({stop.at.frame, {stop.at.phase, [&, added]() { stop_scene(*added); }}});
            }
        }

    // STALL PROBE (debugging, build flavour probe)
    StallProbe probe;
    bool probing = false;
    if (!probe_path.empty()) {
        std::string missing;
        probing = probe.attach(context.get(), missing);
        if (!probing) checks.fail("stall probe attached", "not public in this build:" + missing);
        else std::printf("stall probe attached, writing %s\n", probe_path.c_str());
    }

    // START
    // The board reset falls 1 ns in, because an asynchronous reset that is low from time zero has no
    // edge and the simulator would not apply it before the first clock.
    ports::rst_n(top.get(), true);
    timers.at(1 * kNs, [&]() { ports::rst_n(top.get(), false); });
    ports::sensor(top.get(), sensor.pins());
    ports::symbol(top.get(), symbol.pins());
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
        t = std::min(t, sensor.next_time());
        t = std::min(t, symbol.next_time());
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
        if (sensor.next_time() == t) sensor.step();
        ports::sensor(top.get(), sensor.pins());
        if (symbol.next_time() == t) symbol.step();
        ports::symbol(top.get(), symbol.pins());
        if (spi.next_time() <= t) spi.step(t, ports::spi_miso(top.get()));
        ports::spi(top.get(), spi.cs_n, spi.sck, spi.mosi);
        while (timers.next() <= t) {
            auto f = std::move(timers.events.begin()->second);
            timers.events.erase(timers.events.begin());
            f();
        }
        ports::sensor(top.get(), sensor.pins());
        ports::symbol(top.get(), symbol.pins());
        ports::spi(top.get(), spi.cs_n, spi.sck, spi.mosi);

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

        for (auto& d : resets)
            if (d.holding)
                for (uint8_t* chain : d.held) *chain = 0x7;
        top->eval();
        ++evaluations;
        observe_rings();
        if (probing) probe.sample(t);

        watch_clock_stops();
        for (auto& d : resets) {
            if (d.observed) continue;
            if (d.holding) {
                bool level = *d.clock & 1;
                for (size_t i = 0; i < d.others.size(); ++i)
                    if ((*d.others[i].second & 1) != level) d.others_same[i] = false;
                if (level && !d.clock_level && ++d.clocks >= d.hold_clocks) {
                    d.holding = false;
                    d.release_ps = t;
                    std::printf("%.3f us: %s domain released\n", t / 1e6, d.domain.c_str());
                    for (size_t i = 0; i < d.others.size(); ++i)
                        if (d.others_same[i])
                            std::printf("%.3f us: %s runs on the clock of the %s domain and was not held\n", t / 1e6,
                                        d.others[i].first.c_str(), d.domain.c_str());
                }
                d.clock_level = level;
                d.in_reset = true;
            } else if (d.in_reset && !d.voted()) {
                d.in_reset = false;
                if (d.domain == "pix") {
                    left.resync();
                    right.resync();
                }
                domain_reset_end(d);
            }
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
        if (pl != panel_l && !panels_undefined) left.observe(t, pl);
        if (pr != panel_r && !panels_undefined) right.observe(t, pr);
        panel_l = pl;
        panel_r = pr;
    }
    top->final();
    sdram_a.finish(now);
    sdram_b.finish(now);
    if (line_log) std::fclose(line_log);
    if (probing)
        if (std::FILE* out = std::fopen(probe_path.c_str(), "w")) {
            probe.write(out);
            std::fclose(out);
        }
    if (schedule_log) std::fclose(schedule_log);
    if (explain_log) std::fclose(explain_log);

    // RESULTS
    double wall_s = std::chrono::duration<double>(std::chrono::steady_clock::now() - wall_start).count();
    if (!finished)
        checks.fail("run completes", format("stopped at %.3f ms with %u of %u frames checked", now / 1e9,
                                            frames_checked, frames_to_check));
    else
        checks.pass("run completes");
    if (!config_done) checks.fail("configuration written", "the host configuration did not finish");
    if (!planted_ring.empty()) checks.fail("line check without a planted ring buffer", planted_ring);
    if (late_read_ns > 0)
        checks.fail("register read after a PLL relock not delayed", format("delayed by %.1f ns", late_read_ns));
    if (lines_checked == lines_black) checks.fail("pixels bit-exact against the model", "no line was checked");
    else checks.pass("pixels bit-exact against the model");
    checks.item("no line shown black where the model has a picture");
    checks.item("panels within one pixel clock");
    checks.item("both eyes show one pose and one frame of each source");

    // LAYERS SHOWN
    // A stored layer that is enabled with its source running must be seen, and the alert layer must
    // be in every line that the model draws it in.
    for (int layer = 0; layer < kStored; ++layer) {
        if (!(shown_mask >> layer & 1)) continue;
        const Source& s = sources[layer];
        std::string item = std::string(kLayerNames[layer]) + " layer shown";
        std::string text = format("shown on %llu lines, masked on %llu", (unsigned long long)s.shown_lines,
                                  (unsigned long long)s.masked_lines);
        if (!s.seen_shown) checks.fail(item, "never shown on a checked line, " + text);
        else checks.pass(item, text);
        if (s.returns_due && s.returns_seen < s.returns_due)
            checks.fail(std::string(kLayerNames[layer]) + " back within two source frames of its return",
                        format("%u of %u returns seen", s.returns_seen, s.returns_due));
    }
    if (model_regs.enabled(picture::kAlerts) && !alert_words.empty()) {
        std::string item = "alerts layer shown";
        if (missing_layers >> picture::kAlerts & 1)
            checks.fail(item, format("%u lines match the model only with the alert layer left out", lines_missing));
        else
            checks.pass(item);
    }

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
        std::string text = format("UNDERRUN_LEFT %u, UNDERRUN_RIGHT %u, SPLIT_COUNT %u, STATUS 0x%x, FAULT_COUNT 0x%x",
                                  final_registers[3], final_registers[4], final_registers[5], final_registers[2],
                                  final_registers[6]);
        std::printf("counters: %s\n", text.c_str());
        if (final_registers[3] || final_registers[4]) checks.fail("underrun counters zero", text);
        else checks.pass("underrun counters zero", text);
        if ((final_registers[6] >> 16) != 0) checks.fail("no uncorrectable fault", text);
        else checks.pass("no uncorrectable fault");
        // STATUS bits 4 to 6: each source whose port runs and whose layer has a complete buffer
        std::string missing;
        for (const auto& s : sources)
            if (!s.lost && !(final_registers[2] >> (4 + s.layer) & 1)) missing += " " + std::string(kLayerNames[s.layer]);
        std::string item = "STATUS shows every source that runs";
        if (!missing.empty()) checks.fail(item, format("STATUS 0x%x lacks", final_registers[2]) + missing);
        else checks.pass(item, format("STATUS 0x%x", final_registers[2]));
    } else {
        checks.fail("underrun counters zero", "counters not read");
    }

    for (const auto& d : resets) {
        if (d.layer >= 0 || d.not_forced) continue;
        std::string item = "picture returns within its allowance after the " + d.domain + " reset";
        if (d.end_ps == UINT64_MAX) {
            checks.fail(item, "the reset did not end");
        } else if (d.first_picture_ps == UINT64_MAX) {
            checks.fail(item, "never returned");
        } else {
            double took = (d.first_picture_ps - d.end_ps) / 1e9;
            std::string text = format("held %.3f us, returned %.3f ms after the reset ended, allowed %.3f ms, "
                                      "%u lines black meanwhile", (d.release_ps - d.assert_ps) / 1e6, took,
                                      d.allowed_ms, d.black_lines);
            if (took > d.allowed_ms) checks.fail(item, text);
            else checks.pass(item, text);
        }
    }
    for (const auto& d : resets)
        if (d.end_ps == UINT64_MAX && !d.not_forced) checks.fail("register read in the first clock after each domain reset",
                                                d.domain + ": the reset did not end");

    std::printf("%llu evaluations, %.3f ms simulated in %.1f s (%.1f s per simulated ms), %u lines checked, "
                "%u matched, %u matched with a layer left out, %u black, %llu model renders\n",
                (unsigned long long)evaluations, now / 1e9, wall_s, wall_s / (now / 1e9), lines_checked,
                lines_matched, lines_missing, lines_black, (unsigned long long)reference.renders);
    for (auto* part : {&sdram_a, &sdram_b})
        std::printf("%s: %llu activates, %llu reads, %llu writes, %llu refreshes, %llu reads of unwritten words\n",
                    part == &sdram_a ? "SDRAM A" : "SDRAM B", (unsigned long long)part->count_activate,
                    (unsigned long long)part->count_read, (unsigned long long)part->count_write,
                    (unsigned long long)part->count_refresh, (unsigned long long)part->count_unwritten_reads);
    for (const auto& s : sources)
        std::printf("%s: shown on %llu lines, masked on %llu, %u of %u returns seen, slowest %.3f ms\n",
                    kLayerNames[s.layer], (unsigned long long)s.shown_lines, (unsigned long long)s.masked_lines,
                    s.returns_seen, s.returns_due, s.worst_return_ms);
    std::printf("oldest pose age %.3f ms\n", oldest_pose_ms);

    // SUMMARY
    // The figures a run record takes, one per line.
    if (std::FILE* summary = std::fopen((out_dir + "/summary.txt").c_str(), "w")) {
        std::fprintf(summary, "case %s\nactive_lines %u\nsimulated_ms %.3f\nlines_checked %u\nlines_matched %u\n"
                     "lines_black %u\noldest_pose_age_ms %.3f\n", name.c_str(), vlines, now / 1e9, lines_checked,
                     lines_matched, lines_black, oldest_pose_ms);
        if (final_registers.size() == 8)
            std::fprintf(summary, "underrun_left %u\nunderrun_right %u\nsplit_count %u\nfault_count 0x%x\n",
                         final_registers[3], final_registers[4], final_registers[5], final_registers[6]);
        for (const auto& s : sources)
            std::fprintf(summary, "%s_shown_lines %llu\n%s_slowest_return_ms %.3f\n", s.name.c_str(),
                         (unsigned long long)s.shown_lines, s.name.c_str(), s.worst_return_ms);
        std::fclose(summary);
    }

    // CONTROL.RUN RESULTS
    if (!run_schedule.empty()) {
        std::string split_item = "SPLIT_COUNT unchanged over every frame with run 0";
        std::string rise_item = "SPLIT_COUNT rises by the split pairs of the lines shown with run 1";
        std::string read_item = "SDRAM read only in frames with run 1";
        std::string write_item = "capture writes go on in frames with run 0";
        std::string panel_item = "panels black in exactly the frames with run 0";
        std::vector<std::string> items{split_item, read_item, write_item, panel_item};
        if (std::find(run_schedule.begin(), run_schedule.end(), true) != run_schedule.end()) items.push_back(rise_item);
        if (planted_run >= 0) checks.fail("run schedule without a planted expectation", format("frame %d", planted_run));
        if (run_frames.empty() || !run_frames[0].split_read) {
            for (const auto& item : items) checks.fail(item, "SPLIT_COUNT not read at the first checked frame");
        } else if (!run_schedule[0] && run_frames[0].split_count != 0) {
            checks.fail(split_item, format("%u at the first checked frame, with run 0 since the board reset",
                                           run_frames[0].split_count));
        }
        size_t evaluated = 0;
        for (size_t k = 0; k + 1 < run_frames.size() && k < run_schedule.size(); ++k) {
            const RunFrame& frame = run_frames[k];
            const RunFrame& next = run_frames[k + 1];
            bool run = expected_run(k);
            std::string name = format("frame %zu (run %d)", k, run ? 1 : 0);
            ++evaluated;

            // SPLIT_COUNT
            auto line_zero = [](const RunFrame& f) { return f.vsync_ps + static_cast<uint64_t>(30 * kLinePs); };
            uint32_t rise = next.split_count - frame.split_count;
            std::string text = format("%s: SPLIT_COUNT %u to %u", name.c_str(), frame.split_count, next.split_count);
            if (!next.split_read) {
                checks.fail(run ? rise_item : split_item, name + ": SPLIT_COUNT not read at its end");
            } else if (frame.split_sampled_ps >= line_zero(frame) || next.split_sampled_ps >= line_zero(next)) {
                checks.fail(run ? rise_item : split_item, text + ", a read was taken after line 0 could start");
            } else if (!run) {
                if (rise) checks.fail(split_item, text);
                else checks.pass(split_item);
            } else {
                std::string why;
                int expected = frame.unmatched ? -1 : run_frame_splits(frame, why);
                text += format(", rise %u, model %d over %u + %u lines", rise, expected, frame.lines[0],
                               frame.lines[1]);
                if (frame.unmatched)
                    checks.fail(rise_item, text + format(", %u lines match no model candidate, so the count is "
                                                         "not known", frame.unmatched));
                else if (expected < 0)
                    checks.fail(rise_item, text + ", count not known: " + why);
                else if (frame.lines[0] != vlines || frame.lines[1] != vlines)
                    checks.fail(rise_item, text + ", lines missing");
                else if (expected == 0)
                    checks.fail(rise_item, text + ", the case splits no pair");
                else if (static_cast<int64_t>(rise) != expected)
                    checks.fail(rise_item, text);
                else
                    checks.pass(rise_item, text);
            }
            std::printf("run schedule %s\n", text.c_str());

            // SDRAM
            auto start = sdram_at_frame_end.find(frame.raster - 1), end = sdram_at_frame_end.find(frame.raster);
            if (start == sdram_at_frame_end.end() || end == sdram_at_frame_end.end()) {
                checks.fail(read_item, name + ": SDRAM counts not taken at both ends");
                checks.fail(write_item, name + ": SDRAM counts not taken at both ends");
            } else {
                uint64_t reads = end->second.first - start->second.first;
                uint64_t writes = end->second.second - start->second.second;
                std::string counts = format("%s: %llu SDRAM reads, %llu writes", name.c_str(),
                                            (unsigned long long)reads, (unsigned long long)writes);
                std::printf("run schedule %s\n", counts.c_str());
                if (run != (reads > 0)) checks.fail(read_item, counts);
                else checks.pass(read_item);
                if (!run && !writes) checks.fail(write_item, counts);
                else if (!run) checks.pass(write_item, counts);
            }

            // PANELS
            // With run 1 a black line must be the model's, which leaves pixels above the source black.
            std::string lines = format("%s: %u and %u lines, %u and %u black", name.c_str(), frame.lines[0],
                                       frame.lines[1], frame.black[0], frame.black[1]);
            if (run) lines += format(", %zu matching the model", frame.shown.size());
            std::printf("run schedule %s\n", lines.c_str());
            bool whole = frame.lines[0] == vlines && frame.lines[1] == vlines;
            bool black = frame.black[0] == vlines && frame.black[1] == vlines;
            bool pictures = frame.shown.size() == 2 * vlines && frame.black[0] < vlines && frame.black[1] < vlines;
            if (!whole || (run ? !pictures : !black)) checks.fail(panel_item, lines);
            else checks.pass(panel_item);
        }
        if (evaluated < run_schedule.size())
            for (const auto& item : items)
                checks.fail(item, format("%zu of %zu scheduled frames evaluated", evaluated, run_schedule.size()));
    }

    unsigned passed = 0, failed = 0;
    for (const auto& item : checks.items) {
        std::printf("%s %s%s%s\n", item.pass ? "PASS" : "FAIL", item.name.c_str(), item.detail.empty() ? "" : ": ",
                    item.detail.c_str());
        (item.pass ? passed : failed)++;
    }
    std::printf("%u passed, %u failed\n", passed, failed);
    return failed ? 1 : 0;
}
