// Directed test of the SDRAM model: a legal sequence, then one too-early command per timing rule.
#include <cstdio>
#include <functional>
#include <string>

#include "sdram_model.h"

namespace {

constexpr uint64_t kPeriod = 8333;
constexpr unsigned kNop = 7, kActive = 3, kRead = 5, kWrite = 4, kPrecharge = 2, kRefresh = 1, kMode = 0;
constexpr unsigned kModeValue = 0x033;  // burst 8, sequential, CL 3

struct Driver {
    SdramModel model;
    uint64_t now = 0;
    uint64_t period = kPeriod;
    uint32_t write_value = 0;
    bool write_oe = false;
    bool dqm = false;

    explicit Driver(const std::string& name) : model(name) { model.quiet = true; }

    void edge(unsigned code, unsigned bank = 0, unsigned addr = 0) {
        now += period;
        SdramPins pins;
        pins.cs_n = false;
        pins.ras_n = (code >> 2) & 1;
        pins.cas_n = (code >> 1) & 1;
        pins.we_n = code & 1;
        pins.ba = bank;
        pins.addr = addr;
        pins.dq = write_value;
        pins.dq_oe = write_oe;
        pins.dqm = dqm;
        model.clock_edge(now, pins);
    }
    void nop(unsigned n) {
        for (unsigned i = 0; i < n; ++i) edge(kNop);
    }
    void init() {
        while (now < 100000000) edge(kNop);
        edge(kPrecharge, 0, 1 << 10);
        nop(2);
        edge(kRefresh);
        nop(8);
        edge(kRefresh);
        nop(8);
        edge(kMode, 0, kModeValue);
        nop(2);
    }
    void write_burst(unsigned bank, unsigned column, uint32_t base, bool auto_pre) {
        write_oe = true;
        for (unsigned j = 0; j < 8; ++j) {
            write_value = base + j;
            if (j == 0)
                edge(kWrite, bank, column | (auto_pre ? 1u << 10 : 0));
            else
                edge(kNop);
        }
        write_oe = false;
    }
    // Reads one burst and samples each word at the controller's sampling edge.
    bool read_burst(unsigned bank, unsigned column, uint32_t base, bool auto_pre) {
        edge(kRead, bank, column | (auto_pre ? 1u << 10 : 0));
        bool good = true;
        for (unsigned j = 0; j < SdramModel::kCasLatency + 8; ++j) {
            uint64_t before = now + period - 1;
            SdramDrive d = model.drive_at(before);
            if (j >= SdramModel::kCasLatency - 1 && j < SdramModel::kCasLatency + 7) {
                unsigned word = j - (SdramModel::kCasLatency - 1);
                if (!d.oe || d.value != base + word) {
                    std::printf("  read word %u: oe %d value 0x%08x, expected 0x%08x\n", word, d.oe, d.value,
                                base + word);
                    good = false;
                }
            }
            edge(kNop);
        }
        return good;
    }
};

int failures = 0;
int passes = 0;

void expect(bool condition, const std::string& what) {
    if (condition) {
        ++passes;
        std::printf("PASS %s\n", what.c_str());
    } else {
        ++failures;
        std::printf("FAIL %s\n", what.c_str());
    }
}

// One rule: run the scenario and expect exactly `expected` violations.
void rule(const std::string& what, unsigned expected, const std::function<void(Driver&)>& body) {
    Driver d(what);
    d.init();
    unsigned before = d.model.violations();
    body(d);
    unsigned seen = d.model.violations() - before;
    std::string detail = what + " (" + std::to_string(seen) + " violations";
    if (seen) detail += ": " + d.model.messages().front();
    detail += ")";
    expect(seen == expected && before == 0, detail);
}

}  // namespace

int main() {
    // WRITE BURST CUT BY A CONTROLLER RESET
    {
        Driver d("cut write");
        d.init();
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.write_oe = true;
        d.edge(kWrite, 0, 1 << 10);
        d.nop(4);
        d.write_oe = false;
        d.dqm = true;
        d.nop(16);
        expect(d.model.violations() == 0 && d.model.written(0, 1, 4) && !d.model.written(0, 1, 5),
               "WRITE burst cut with DQ released and DQM high from beat 5: no violation, beats 5 to 7 not written (" +
                   std::to_string(d.model.violations()) + " violations)");
    }

    // LEGAL TRAFFIC
    {
        Driver d("legal");
        d.init();
        d.edge(kActive, 1, 0x123);
        d.nop(2);
        d.write_burst(1, 0x40, 0x1000, true);
        d.nop(4);
        d.edge(kActive, 1, 0x123);
        d.nop(2);
        bool good = d.read_burst(1, 0x40, 0x1000, true);
        d.nop(4);
        d.edge(kActive, 2, 0x7);
        d.nop(2);
        d.write_burst(2, 0x80, 0x2000, false);
        d.nop(1);
        d.edge(kPrecharge, 2, 0);
        d.nop(2);
        d.edge(kRefresh);
        d.nop(8);
        d.edge(kActive, 0, 0x55);
        d.nop(1);
        d.edge(kActive, 3, 0x66);
        d.nop(1);
        d.write_burst(0, 0x10, 0x3000, true);
        d.write_burst(3, 0x18, 0x4000, true);
        d.nop(20);
        d.model.finish(d.now);
        expect(good, "legal write and read back of a burst with auto precharge");
        for (auto& m : d.model.messages()) std::printf("  %s\n", m.c_str());
        expect(d.model.violations() == 0, "legal traffic raises no violation (" +
                                              std::to_string(d.model.violations()) + ")");
        expect(d.model.peek(1, 0x123, 0x47) == 0x1007, "burst written in sequential order");
    }

    // TOO-EARLY COMMANDS
    rule("tRCD: READ two clocks after ACTIVE", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(1);
        d.edge(kRead, 0, 0);
        d.nop(12);
    });
    rule("tRP: ACTIVE two clocks after PRECHARGE", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(6);
        d.edge(kPrecharge, 0, 0);
        d.nop(1);
        d.edge(kActive, 0, 2);
        d.nop(4);
    });
    // At 120 MHz tRAS + tRP already covers tRC, so this rule runs at a 7 ns clock.
    rule("tRC: ACTIVE to the same bank 63 ns after ACTIVE", 1, [](Driver& d) {
        d.period = 7000;
        d.edge(kActive, 0, 1);
        d.nop(5);
        d.edge(kPrecharge, 0, 0);
        d.nop(2);
        d.edge(kActive, 0, 2);
        d.nop(4);
    });
    rule("tRAS: PRECHARGE four clocks after ACTIVE", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(3);
        d.edge(kPrecharge, 0, 0);
        d.nop(4);
    });
    rule("tRRD: ACTIVE to another bank on the next clock", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.edge(kActive, 1, 1);
        d.nop(4);
    });
    rule("tWR: PRECHARGE on the clock after the last write data", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.write_burst(0, 0, 0, false);
        d.edge(kPrecharge, 0, 0);
        d.nop(4);
    });
    rule("WRITE burst whose last three beats are not driven", 3, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.write_oe = true;
        d.edge(kWrite, 0, 1 << 10);
        d.nop(4);
        d.write_oe = false;
        d.nop(16);
    });
    rule("command while the controller is held in reset", 1, [](Driver& d) {
        d.model.controller_reset(d.now, true);
        d.nop(4);
        d.edge(kRefresh);
        d.nop(10);
        d.model.controller_reset(d.now, false);
    });
    rule("ACTIVE after a controller reset without the restart sequence", 1, [](Driver& d) {
        d.model.controller_reset(d.now, true);
        d.nop(4);
        d.model.controller_reset(d.now, false);
        d.nop(2);
        d.edge(kActive, 0, 1);
        d.nop(4);
    });
    rule("restart after a controller reset: PRECHARGE ALL, two AUTO REFRESH, LOAD MODE, no power-up wait", 0,
         [](Driver& d) {
        d.edge(kActive, 1, 5);
        d.nop(1);
        d.model.controller_reset(d.now, true);
        d.nop(8);
        d.model.controller_reset(d.now, false);
        d.nop(13);
        d.edge(kPrecharge, 0, 1 << 10);
        d.nop(2);
        d.edge(kRefresh);
        d.nop(8);
        d.edge(kRefresh);
        d.nop(8);
        d.edge(kMode, 0, kModeValue);
        d.nop(1);
        d.edge(kActive, 1, 5);
        d.nop(4);
    });
    rule("tRAS max: bank left open through a controller reset of 100 us", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.model.controller_reset(d.now, true);
        while (d.now < 201000000) d.edge(kNop);
        d.model.controller_reset(d.now, false);
        d.edge(kPrecharge, 0, 0);
        d.nop(4);
    });
    rule("tDAL: ACTIVE three clocks after the last data of a WRITE with auto precharge", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.write_burst(0, 0, 0, true);
        d.nop(2);
        d.edge(kActive, 0, 2);
        d.nop(4);
    });
    rule("READ with auto precharge: ACTIVE before tRP after the burst", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.edge(kRead, 0, 1 << 10);
        d.nop(8);
        d.edge(kActive, 0, 2);
        d.nop(6);
    });
    rule("tRFC: ACTIVE five clocks after AUTO REFRESH", 1, [](Driver& d) {
        d.edge(kRefresh);
        d.nop(4);
        d.edge(kActive, 0, 1);
        d.nop(4);
    });
    rule("tMRD: ACTIVE on the clock after LOAD MODE", 1, [](Driver& d) {
        d.edge(kMode, 0, kModeValue);
        d.edge(kActive, 0, 1);
        d.nop(4);
    });
    rule("AUTO REFRESH with a bank open", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(8);
        d.edge(kRefresh);
        d.nop(9);
    });
    rule("READ interrupting a read burst", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.edge(kNop);
        d.edge(kActive, 1, 1);
        d.edge(kRead, 0, 0);
        d.nop(3);
        d.edge(kRead, 1, 0);
        d.nop(12);
    });
    rule("WRITE whose data meets read data", 1, [](Driver& d) {
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.edge(kRead, 0, 0);
        d.nop(8);
        d.write_burst(0, 8, 0, false);
        d.nop(4);
    });
    rule("LOAD MODE with CAS latency 2", 1, [](Driver& d) {
        d.edge(kMode, 0, 0x023);
        d.nop(3);
    });
    // 15.625 us is 1875 clocks: refreshes every 1870 clocks keep up, one gap of 4000 clocks falls behind
    rule("refresh interval above 64 ms / 4096", 1, [](Driver& d) {
        for (int i = 0; i < 10; ++i) {
            d.nop(1869);
            d.edge(kRefresh);
        }
        d.nop(4000);
        d.edge(kRefresh);
        d.nop(9);
        d.edge(kRefresh);
        for (int i = 0; i < 10; ++i) {
            d.nop(1869);
            d.edge(kRefresh);
        }
    });
    {
        Driver d("power-up");
        d.nop(100);
        d.edge(kPrecharge, 0, 1 << 10);
        expect(d.model.violations() == 1, "power-up: PRECHARGE ALL 0.8 us after the clock starts (" +
                                              std::to_string(d.model.violations()) + " violations)");
    }
    {
        Driver d("init order");
        while (d.now < 100000000) d.edge(kNop);
        d.edge(kPrecharge, 0, 1 << 10);
        d.nop(2);
        d.edge(kRefresh);
        d.nop(8);
        d.edge(kMode, 0, kModeValue);
        d.nop(2);
        d.edge(kActive, 0, 1);
        expect(d.model.violations() == 1, "initialization: ACTIVE after one AUTO REFRESH only (" +
                                              std::to_string(d.model.violations()) + " violations)");
    }
    {
        Driver d("contention");
        d.init();
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.edge(kRead, 0, 0);
        d.nop(3);
        d.model.controller_drive(d.now + 3000, true);
        d.model.controller_drive(d.now + 4000, false);
        d.nop(8);
        expect(d.model.violations() == 1, "controller drives DQ during read data (" +
                                              std::to_string(d.model.violations()) + " violations)");
    }
    {
        // the window between hold and access time carries no valid word
        Driver d("window");
        d.init();
        d.model.poke(0, 1, 0, 0x11111111);
        d.model.poke(0, 1, 1, 0x22222222);
        d.edge(kActive, 0, 1);
        d.nop(2);
        d.edge(kRead, 0, 0);
        d.nop(3);
        uint64_t edge = d.now;
        bool held = d.model.drive_at(edge + 1000).value == 0x11111111;
        bool invalid = d.model.drive_at(edge + 4000).value != 0x11111111 &&
                       d.model.drive_at(edge + 4000).value != 0x22222222;
        bool next = d.model.drive_at(edge + 6000).value == 0x22222222;
        expect(held && invalid && next, "read word held for tOH, invalid until tAC, then the next word");
    }

    std::printf("%d passed, %d failed\n", passes, failures);
    return failures ? 1 : 0;
}
