// The SPI master against the design's host port: reads, writes, a reset in mid-transfer and a
// chip select falling in the first clock after the reset ends.
#include <cstdio>
#include <functional>
#include <map>
#include <memory>
#include <vector>

#include "Vspi_crosscheck.h"
#include "spi_master.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vspi_crosscheck>(context.get());

    DriftClock sck;
    sck.nominal_ps = 1e6 / 9.9;
    sck.offset_ppm = 200;
    sck.wander_ppm = 300;
    sck.wander_period_ps = 0.3e9;
    SpiMaster spi(sck);
    const uint64_t half = 5556;  // 90 MHz
    uint64_t now = 0, next_clock = half, release_edge = 0;
    bool clock = false, in_reset = true;
    int phase = 0;
    uint64_t reset_ps = 0;
    std::multimap<uint64_t, std::function<void()>> timers;
    int passed = 0, failed = 0;
    auto report = [&](bool ok, const std::string& what) {
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", what.c_str());
        (ok ? passed : failed)++;
    };

    std::vector<uint32_t> words;
    SpiTransfer id = spi_read(0x0000, 8);
    id.not_before_ps = 2000000;
    id.done = [&](const SpiTransfer& t) {
        for (unsigned i = 0; i < 8; ++i) words.push_back(t.read_word(i));
    };
    spi.queue(std::move(id));
    spi.queue(spi_write(0x0007, {32}));
    spi.queue(spi_write(0x0001, {0x7}));
    SpiTransfer back = spi_read(0x0001, 7);
    std::vector<uint32_t> readback;
    back.done = [&](const SpiTransfer& t) {
        for (unsigned i = 0; i < 7; ++i) readback.push_back(t.read_word(i));
        // a long write cut by a reset of the port's domain, then a read whose chip select falls
        // in the first clock after the release
        SpiTransfer cut = spi_write(0x0007, {100, 0, 0, 0, 0, 0});
        cut.not_before_ps = t.end_ps + 1000000;
        spi.queue(std::move(cut));
        timers.emplace(t.end_ps + 1000000 + 2000000, [&]() {
            top->rst = 1;
            in_reset = true;
            reset_ps = now;
            phase = 1;
        });
        timers.emplace(t.end_ps + 1000000 + 2000000 + 200000, [&]() { spi.abort(now); });
    };
    spi.queue(std::move(back));

    std::vector<uint32_t> after;
    top->rst = 1;
    while (now < 200000000ull && !(phase == 2 && spi.idle())) {
        uint64_t t = std::min(next_clock, spi.next_time());
        if (!timers.empty()) t = std::min(t, timers.begin()->first);
        if (top->eventsPending()) t = std::min<uint64_t>(t, top->nextTimeSlot());
        now = t;
        context->time(t);
        bool rising = false;
        if (t == next_clock) {
            clock = !clock;
            top->clk = clock;
            next_clock += half;
            rising = clock;
        }
        while (!timers.empty() && timers.begin()->first == t) {
            auto f = timers.begin()->second;
            timers.erase(timers.begin());
            f();
        }
        if (rising && in_reset && now > reset_ps + 500000) {
            // release on this edge
            top->rst = 0;
            in_reset = false;
            release_edge = now;
            if (phase == 1) {
                phase = 2;
                SpiTransfer first = spi_read(0x0007, 1);
                first.not_before_ps = now + 1000;
                first.done = [&](const SpiTransfer& x) { after.push_back(x.read_word(0)); };
                spi.queue(std::move(first));
            }
        }
        if (spi.next_time() == t) spi.step(t, top->spi_miso_oe ? top->spi_miso : 1);
        top->spi_cs_n = spi.cs_n;
        top->spi_sck = spi.sck;
        top->spi_mosi = spi.mosi;
        top->eval();
    }
    std::printf("stopped at %.3f us, %llu transfers\n", now / 1e6, (unsigned long long)spi.transfers);
    top->final();

    for (uint32_t w : words) std::printf("  read 0x%08x\n", w);
    for (uint32_t w : readback) std::printf("  read back 0x%08x\n", w);
    if (words.size() == 8 && words[0] == 0x00484D44 && words[1] >> 24 == 0x01)
        std::printf("  the read data arrive one byte later than byte 4 of the transfer\n");
    report(words.size() == 8 && words[0] == 0x484D4401, "ID reads 0x484D4401");
    report(words.size() == 8 && words[3] == 3 && words[4] == 4 && words[5] == 5 && words[6] == ((7u << 16) | 6),
           "counters read through the status sources");
    report(readback.size() == 7 && readback[0] == 0x7 && readback[6] == 32, "CONTROL and TEST_VLINES read back");
    report(after.size() == 1 && after[0] == 768,
           "read starting in the first clock after a reset is taken, TEST_VLINES back at 768");
    if (after.size() == 1) std::printf("  read 0x%x, release at %.3f us\n", after[0], release_edge / 1e6);
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
