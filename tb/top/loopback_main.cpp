// Scene LVDS source through the primitive models back into the panel receiver.
#include <cstdio>
#include <cstdlib>
#include <map>
#include <memory>
#include <string>

#include "Vlvds_loopback.h"
#include "verilated.h"
#include "video.h"

namespace {

uint32_t pattern(uint64_t frame, unsigned x, unsigned y) {
    uint32_t r = (x * 7 + frame * 13) & 0xFF, g = (y * 5 + x) & 0xFF, b = (x ^ y ^ frame) & 0xFF;
    return r << 16 | g << 8 | b;
}

}  // namespace

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vlvds_loopback>(context.get());
    if (context->timeprecision() != -12) {
        std::printf("FAIL time precision is 1e%d s, expected 1 ps\n", context->timeprecision());
        return 1;
    }

    VideoTiming timing;
    timing.v_active = 16;
    DriftClock clock;
    clock.offset_ppm = 80;
    clock.wander_ppm = 40;
    clock.wander_period_ps = 300e6;
    LvdsSource source(timing, clock, pattern);
    std::map<uint64_t, uint64_t> frame_starts;  // time -> frame
    source.on_frame_start = [&](uint64_t frame, uint64_t t) { frame_starts[t] = frame; };
    source.start(253000, 10, 200, 3, 0);

    LvdsReceiver receiver("loopback", timing);
    unsigned lines = 0, bad_lines = 0;
    receiver.on_line = [&](const ReceivedLine& line) {
        auto it = frame_starts.upper_bound(line.start_ps);
        if (it == frame_starts.begin()) return;
        uint64_t frame = std::prev(it)->second;
        unsigned bad = 0;
        for (unsigned x = 0; x < line.pixels.size(); ++x)
            if (line.pixels[x] != pattern(frame, x, line.line)) ++bad;
        ++lines;
        if (bad) {
            ++bad_lines;
            if (bad_lines < 5) std::printf("line %u of frame %llu: %u pixels differ\n", line.line,
                                           (unsigned long long)frame, bad);
        }
    };

    top->rst = 1;
    uint64_t end_ps = 3 * 54 * 20677000ull;
    uint64_t evals = 0;
    while (context->time() < end_ps) {
        uint64_t t = source.next_time();
        if (top->eventsPending()) t = std::min<uint64_t>(t, top->nextTimeSlot());
        if (context->time() < 200000 && t > 200000) t = 200000;
        context->time(t);
        if (t >= 200000) top->rst = 0;
        while (source.next_time() == t) source.step();
        uint8_t pins = source.pins();
        top->rx_clk = pins & 1;
        top->rx_data = pins >> 1;
        top->eval();
        ++evals;
        static int aligned = -1;
        if (top->aligned != aligned) {
            aligned = top->aligned;
            std::printf("%.3f ns: aligned %d\n", t / 1000.0, aligned);
        }
        receiver.observe(t, static_cast<uint8_t>(top->tx_clk | top->tx_data << 1));
    }
    top->final();

    bool pass = lines >= 2 * timing.v_active && bad_lines == 0 && receiver.errors() == 0;
    std::printf("%u lines received, %u differ, %u panel errors, %llu evaluations\n", lines, bad_lines,
                receiver.errors(), (unsigned long long)evals);
    std::printf("%s LVDS loopback through the primitive models\n", pass ? "PASS" : "FAIL");
    std::printf("%d passed, %d failed\n", pass ? 1 : 0, pass ? 0 : 1);
    return pass ? 0 : 1;
}
