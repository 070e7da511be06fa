// The design's SDRAM controller against the SDRAM model: timing checks and read-back of every word.
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <vector>

#include "Vsdram_crosscheck.h"
#include "sdram_model.h"
#include "verilated.h"

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    auto top = std::make_unique<Vsdram_crosscheck>(context.get());

    SdramModel part("sdram");
    // Clock ball to data balls and back, assumed; +round_trip_ps= overrides it.
    const uint64_t half = 4167;
    uint64_t round_trip = 3000;
    const char* arg = context->commandArgsPlusMatch("round_trip_ps=");
    if (arg && *arg) round_trip = std::strtoull(arg + std::strlen("+round_trip_ps="), nullptr, 10);
    uint64_t now = 0, next_clock = half;
    bool clock = false, part_clock = false;
    SdramPins before;
    std::vector<std::pair<uint64_t, SdramPins>> deliveries;
    uint64_t wake = UINT64_MAX;
    top->rst = 1;
    top->clk = 0;

    while (!top->done && now < 3000000000ull) {
        uint64_t t = next_clock;
        if (!deliveries.empty()) t = std::min(t, deliveries.front().first);
        t = std::min(t, wake);
        if (top->eventsPending()) t = std::min<uint64_t>(t, top->nextTimeSlot());
        now = t;
        context->time(t);
        if (t == next_clock) {
            clock = !clock;
            top->clk = clock;
            next_clock += half;
            if (t > 100000) top->rst = 0;
        }
        while (!deliveries.empty() && deliveries.front().first == t) {
            part.clock_edge(t, deliveries.front().second);
            deliveries.erase(deliveries.begin());
        }
        std::vector<uint64_t> changes;
        part.change_times(t, changes);
        wake = UINT64_MAX;
        for (uint64_t c : changes) wake = std::min(wake, c);
        SdramDrive drive = part.drive_at(t);
        top->sd_dq_i = drive.oe ? drive.value : 0;
        top->eval();

        if (top->sd_clk && !part_clock) deliveries.push_back({t + round_trip, before});
        part_clock = top->sd_clk;
        before.cs_n = top->sd_cs_n;
        before.ras_n = top->sd_ras_n;
        before.cas_n = top->sd_cas_n;
        before.we_n = top->sd_we_n;
        before.ba = top->sd_ba;
        before.addr = top->sd_a;
        before.dqm = top->sd_dqm;
        before.dq = top->sd_dq_o;
        before.dq_oe = top->sd_dq_oe;
        if (before.dq_oe) part.controller_drive(t, true);
    }
    top->final();
    part.finish(now);

    int passed = 0, failed = 0;
    auto report = [&](bool ok, const char* what) {
        std::printf("%s %s\n", ok ? "PASS" : "FAIL", what);
        (ok ? passed : failed)++;
    };
    std::printf("%.3f ms, %llu activates, %llu reads, %llu writes, %llu refreshes, %u words read back, %u differ\n",
                now / 1e9, (unsigned long long)part.count_activate, (unsigned long long)part.count_read,
                (unsigned long long)part.count_write, (unsigned long long)part.count_refresh, top->reads, top->errors);
    for (const auto& m : part.messages()) std::printf("  %s\n", m.c_str());
    report(top->done, "controller finished the pattern");
    report(part.violations() == 0, "no SDRAM timing violation");
    report(top->errors == 0 && top->reads > 0, "every word read back as written");
    std::printf("%d passed, %d failed\n", passed, failed);
    return failed ? 1 : 0;
}
