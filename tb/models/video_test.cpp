// LVDS source straight into the panel receiver, with drift, a cut first word and a stopped clock.
#include <cmath>
#include <cstdio>
#include <map>

#include "video.h"

namespace {

uint32_t pattern(uint64_t frame, unsigned x, unsigned y) {
    uint32_t r = (x * 7 + frame * 13) & 0xFF, g = (y * 5 + x) & 0xFF, b = (x ^ y ^ frame) & 0xFF;
    return r << 16 | g << 8 | b;
}

int passes = 0, failures = 0;

void expect(bool condition, const char* what) {
    std::printf("%s %s\n", condition ? "PASS" : "FAIL", what);
    (condition ? passes : failures)++;
}

struct Run {
    unsigned lines = 0, bad_lines = 0, errors = 0;
};

Run run(const DriftClock& clock, unsigned bit_offset, bool corrupt, bool stop_midway) {
    VideoTiming timing;
    timing.v_active = 16;
    LvdsSource source(timing, clock, pattern);
    std::map<uint64_t, uint64_t> frame_starts;
    source.on_frame_start = [&](uint64_t frame, uint64_t t) { frame_starts[t] = frame; };
    source.start(1000, 5, 300, bit_offset, 0);
    LvdsReceiver receiver("direct", timing);
    Run result;
    receiver.on_line = [&](const ReceivedLine& line) {
        auto it = frame_starts.upper_bound(line.start_ps + 1000);
        uint64_t frame = std::prev(it)->second;
        unsigned bad = 0;
        for (unsigned x = 0; x < line.pixels.size(); ++x) bad += line.pixels[x] != pattern(frame, x, line.line);
        ++result.lines;
        result.bad_lines += bad != 0;
    };
    uint64_t end_ps = 4 * 54 * 20677000ull;
    bool stopped = false;
    while (source.next_time() < end_ps || (stopped && source.next_time() == UINT64_MAX)) {
        uint64_t t = source.next_time();
        if (stop_midway && !stopped && t > end_ps / 2) {
            source.stop();
            receiver.observe(t, 0);
            stopped = true;
            source.start(t + 5000000, 0, 0, 5, source.frame() + 1);
            continue;
        }
        source.step();
        uint8_t pins = source.pins();
        if (corrupt && t > end_ps / 2 && t < end_ps / 2 + 3000) pins ^= 2;
        receiver.observe(t, pins);
    }
    result.errors = receiver.errors();
    return result;
}

// PARALLEL PORT
// The pins sampled on every rising edge, as the design does: line and sync lengths, data enable
// runs, frame length and data against the picture.
struct ParallelRun {
    unsigned lines = 0, bad_lines = 0, bad_format = 0, sync_lines = 0;
};

ParallelRun parallel_run(ParallelSource::Break kind, bool stop_midway) {
    VideoTiming timing;
    timing.v_active = 16;
    DriftClock clock;
    clock.offset_ppm = 80;
    clock.wander_ppm = 60;
    clock.wander_period_ps = 0.5e9;
    auto picture = [](uint64_t frame, unsigned x, unsigned y) { return static_cast<uint8_t>(x * 3 + y * 7 + frame); };
    ParallelSource source(timing, clock, 8, picture);
    source.start(1000, 3, 500, 0);
    ParallelRun result;
    bool clk = false, prev_hs = true, prev_vs = true, prev_de = false;
    unsigned since_hs = 0, de_run = 0, hs_run = 0, line = 0, lines_in_frame = 0;
    uint64_t frame = 0;
    bool synced = false, frame_synced = false;
    double last_edge = 0;
    bool broken = false;
    uint64_t end_ps = 3 * 54 * 20677000ull;
    while (source.next_time() < end_ps) {
        uint64_t t = source.next_time();
        if (stop_midway && t > end_ps / 2 && !broken) {
            source.set_break(kind);
            broken = true;
        }
        if (stop_midway && t > end_ps / 2 + 100000000 && source.broken() != ParallelSource::Break::None)
            source.jump(0, 0, frame + 2);
        source.step();
        const ParallelPins& p = source.pins();
        if (p.clk && !clk) {
            if (last_edge > 0 && std::fabs((t - last_edge) - 1e6 / 65.0) > 1e6 / 65.0 * 0.01) ++result.bad_format;
            last_edge = static_cast<double>(t);
            ++since_hs;
            if (!p.hsync_n) ++hs_run;
            if (prev_hs && !p.hsync_n) {
                if (synced && since_hs != timing.h_total()) ++result.bad_format;
                synced = true;
                since_hs = 0;
                hs_run = 1;
                ++lines_in_frame;
                if (!p.vsync_n) ++result.sync_lines;
            }
            if (!prev_hs && p.hsync_n && hs_run != timing.h_sync) ++result.bad_format;
            if (prev_vs && !p.vsync_n) {
                if (frame_synced && lines_in_frame != timing.v_total()) ++result.bad_format;
                frame_synced = true;
                lines_in_frame = 0;
                line = 0;
                frame = source.frame();
            }
            if (p.de && frame_synced) {
                bool good = p.data == picture(source.frame(), de_run, line);
                if (de_run == 0) ++result.lines;
                if (!good && de_run == 0) ++result.bad_lines;
                ++de_run;
            }
            if (prev_de && !p.de && frame_synced) {
                if (de_run != timing.h_active) ++result.bad_format;
                de_run = 0;
                ++line;
            }
            prev_hs = p.hsync_n;
            prev_vs = p.vsync_n;
            prev_de = p.de;
        }
        clk = p.clk;
    }
    return result;
}

}  // namespace

int main() {
    setvbuf(stdout, nullptr, _IONBF, 0);
    DriftClock steady;
    DriftClock drifting;
    drifting.offset_ppm = -150;
    drifting.wander_ppm = 100;
    drifting.wander_period_ps = 1e9;

    Run a = run(steady, 0, false, false);
    std::printf("  %u lines, %u differ, %u errors\n", a.lines, a.bad_lines, a.errors);
    expect(a.lines >= 48 && a.bad_lines == 0 && a.errors == 0, "steady clock, word boundary on the clock edge");
    Run b = run(drifting, 4, false, false);
    std::printf("  %u lines, %u differ, %u errors\n", b.lines, b.bad_lines, b.errors);
    expect(b.lines >= 48 && b.bad_lines == 0 && b.errors == 0, "drifting clock, stream starts four bits into a word");
    Run c = run(drifting, 2, false, true);
    std::printf("  %u lines, %u differ, %u errors\n", c.lines, c.bad_lines, c.errors);
    expect(c.lines >= 32 && c.bad_lines == 0, "source stopped for 5 us and restarted at a frame start");
    Run d = run(steady, 0, true, false);
    std::printf("  %u lines, %u differ, %u errors\n", d.lines, d.bad_lines, d.errors);
    expect(d.bad_lines + d.errors > 0, "a flipped Y0 bit is seen by the receiver");

    // mapping round trip
    bool round_trip = true;
    for (uint32_t v = 0; v < (1u << 24); v += 977) {
        PixelWord p;
        p.rgb = v;
        p.de = v & 1;
        p.hsync_n = (v >> 1) & 1;
        p.vsync_n = (v >> 2) & 1;
        uint8_t w[4];
        lvds_encode(p, w);
        PixelWord q = lvds_decode(w);
        round_trip &= q.rgb == p.rgb && q.de == p.de && q.hsync_n == p.hsync_n && q.vsync_n == p.vsync_n;
        round_trip &= (w[3] & 0x40) == 0;
    }
    PixelWord red;
    red.rgb = 0x010000;
    uint8_t w[4];
    lvds_encode(red, w);
    expect(round_trip && w[0] == 0x01, "SPWG mapping round trip, R0 on Y0 bit 0");

    ParallelRun e = parallel_run(ParallelSource::Break::None, false);
    std::printf("  %u lines, %u differ, %u format errors, %u vertical sync lines\n", e.lines, e.bad_lines,
                e.bad_format, e.sync_lines);
    expect(e.lines >= 32 && e.bad_lines == 0 && e.bad_format == 0 && e.sync_lines == 3 * 6,
           "parallel port: line, sync and frame lengths, data sampled on the rising edge");
    ParallelRun f = parallel_run(ParallelSource::Break::Short, true);
    std::printf("  %u lines, %u format errors\n", f.lines, f.bad_format);
    expect(f.bad_format > 0, "parallel port: lines cut short are seen as a format error");
    ParallelRun g = parallel_run(ParallelSource::Break::Idle, true);
    std::printf("  %u lines, %u format errors\n", g.lines, g.bad_format);
    expect(g.bad_format > 0, "parallel port: a port without syncs is seen as a format error");
    std::printf("%d passed, %d failed\n", passes, failures);
    return failures ? 1 : 0;
}
