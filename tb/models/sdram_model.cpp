#include "sdram_model.h"

#include <cstdio>
#include <sstream>

namespace {

constexpr unsigned kEdgeRing = 64;

std::string format_ns(uint64_t t_ps) {
    char text[32];
    std::snprintf(text, sizeof text, "%.3f ns", t_ps / 1000.0);
    return text;
}

uint32_t unwritten_pattern(size_t index) {
    uint64_t x = index * 0x9E3779B97F4A7C15ull;
    x ^= x >> 29;
    return static_cast<uint32_t>(x * 0xBF58476D1CE4E5B9ull >> 32);
}

}  // namespace

SdramModel::SdramModel(const std::string& name, const SdramTiming& timing)
    : name_(name), timing_(timing) {
    size_t words = static_cast<size_t>(kBanks) * kRows * kColumns;
    memory_.resize(words);
    for (size_t i = 0; i < words; ++i) memory_[i] = unwritten_pattern(i);
    written_.assign(words, 0);
    row_refresh_time_.assign(kRows, 0);
    edge_times_.assign(kEdgeRing, 0);
}

void SdramModel::violation(uint64_t t_ps, const std::string& what) {
    ++violation_count_;
    std::string text = name_ + " @" + format_ns(t_ps) + ": " + what;
    if (messages_.size() < 200) messages_.push_back(text);
    if (!quiet && violation_count_ <= 50) std::fprintf(stderr, "SDRAM VIOLATION %s\n", text.c_str());
}

uint64_t SdramModel::edge_time(uint64_t edge) const { return edge_times_[edge % kEdgeRing]; }

bool SdramModel::bank_ready(unsigned bank, uint64_t t_ps) const {
    const Bank& b = banks_[bank];
    if (b.state != BankState::Idle) return false;
    if (b.pre_seen && t_ps < b.pre_time + timing_.trp_ps) return false;
    return true;
}

// BANK TIMERS
void SdramModel::advance_banks(uint64_t t_ps) {
    for (unsigned i = 0; i < kBanks; ++i) {
        Bank& b = banks_[i];
        if (b.state != BankState::Active) continue;
        if (b.auto_pre && !b.auto_pre_write && edge_ == b.auto_pre_edge) {
            if (t_ps < b.act_time + timing_.tras_ps)
                violation(t_ps, "bank " + std::to_string(i) + " auto precharge before tRAS");
            b.state = BankState::Idle;
            b.pre_time = t_ps;
            b.pre_seen = true;
            b.auto_pre = false;
        } else if (b.auto_pre && b.auto_pre_write && edge_ == b.auto_pre_edge) {
            uint64_t start = t_ps + timing_.twr_ps;
            if (start < b.act_time + timing_.tras_ps)
                violation(t_ps, "bank " + std::to_string(i) + " auto precharge before tRAS");
            b.state = BankState::Idle;
            b.pre_time = start;
            b.pre_seen = true;
            b.auto_pre = false;
        } else if (t_ps > b.act_time + timing_.tras_max_ps) {
            violation(t_ps, "bank " + std::to_string(i) + " open beyond tRAS max");
            b.act_time = t_ps;
        }
    }
}

// DATA PHASE
void SdramModel::data_phase(uint64_t t_ps, const SdramPins& pins) {
    if (!burst_.active || !burst_.write) return;
    uint64_t beat = edge_ - burst_.start_edge;
    if (beat >= kBurst) {
        burst_.active = false;
        return;
    }
    unsigned column = (burst_.column & ~7u) | ((burst_.column + beat) & 7u);
    // A masked beat is not written, so it needs no data (a burst cut by the controller's reset).
    if (!pins.dq_oe && !pins.dqm) violation(t_ps, "write data beat " + std::to_string(beat) + " not driven");
    if (!pins.dqm) {
        size_t i = index(burst_.bank, burst_.row, column);
        memory_[i] = pins.dq;
        written_[i] = 1;
    }
    Bank& b = banks_[burst_.bank];
    b.last_write_data_time = t_ps;
    b.write_seen = true;
    if (beat == kBurst - 1) burst_.active = false;
}

void SdramModel::check_refresh_rate(uint64_t t_ps) {
    if (!refresh_clock_running_ || controller_in_reset_) return;
    uint64_t deadline = refresh_origin_ + refresh_credit_ * timing_.trefi_ps;
    if (t_ps > deadline && refresh_late_reported_ < refresh_credit_) {
        refresh_late_reported_ = refresh_credit_;
        violation(t_ps, "refresh rate below one per " + format_ns(timing_.trefi_ps) + " (refresh " +
                            std::to_string(refresh_credit_) + " due " + format_ns(deadline) + ")");
    }
}

void SdramModel::clock_edge(uint64_t t_ps, const SdramPins& pins) {
    ++edge_;
    edge_times_[edge_ % kEdgeRing] = t_ps;
    if (!first_edge_seen_) {
        first_edge_seen_ = true;
        first_edge_time_ = t_ps;
    }

    advance_banks(t_ps);
    data_phase(t_ps, pins);

    // read mask, two clocks of latency
    for (auto& word : out_words_)
        if (word.edge == edge_ + 2 && pins.dqm) word.masked = true;
    while (!out_words_.empty() && out_words_.front().edge + 1 < edge_) out_words_.erase(out_words_.begin());
    if (burst_.active && !burst_.write && edge_ >= burst_.start_edge + kCasLatency + kBurst - 1)
        burst_.active = false;

    check_refresh_rate(t_ps);
    command(t_ps, pins);
}

// COMMANDS
void SdramModel::command(uint64_t t_ps, const SdramPins& pins) {
    if (pins.cs_n) return;
    unsigned code = (pins.ras_n ? 4 : 0) | (pins.cas_n ? 2 : 0) | (pins.we_n ? 1 : 0);
    if (code == 7) return;

    const char* names[8] = {"LOAD MODE", "AUTO REFRESH", "PRECHARGE", "ACTIVE",
                            "WRITE", "READ", "BURST TERMINATE", "NOP"};
    std::string name = names[code];

    // An edge within a clock of the assertion may carry a command registered before it.
    constexpr uint64_t kResetGrace_ps = 10000;
    if (controller_in_reset_ && t_ps > controller_reset_ps_ + kResetGrace_ps)
        violation(t_ps, name + " while the controller is held in reset");

    // power-up and initialization
    if (init_state_ == InitState::PowerUp) {
        if (t_ps < first_edge_time_ + timing_.power_up_ps) {
            violation(t_ps, name + " during the power-up wait");
            return;
        }
        init_state_ = InitState::WaitPrecharge;
    }
    bool data_command = code == 3 || code == 4 || code == 5;
    if (init_state_ != InitState::Done && data_command) {
        violation(t_ps, name + " before the initialization sequence ended");
        return;
    }

    // command spacing after refresh and mode set
    if (refresh_seen_ && t_ps < last_refresh_time_ + timing_.trfc_ps) {
        violation(t_ps, name + " within tRFC of AUTO REFRESH");
    }
    if (mode_seen_ && edge_ < last_mode_edge_ + timing_.tmrd_clocks) {
        violation(t_ps, name + " within tMRD of LOAD MODE");
    }

    unsigned bank = pins.ba & 3;
    Bank& b = banks_[bank];
    std::string bank_text = " bank " + std::to_string(bank);

    switch (code) {
    case 3: {  // ACTIVE
        if (b.state != BankState::Idle) {
            violation(t_ps, "ACTIVE to open" + bank_text);
            break;
        }
        if (b.pre_seen && t_ps < b.pre_time + timing_.trp_ps)
            violation(t_ps, "ACTIVE" + bank_text + " " + format_ns(t_ps - b.pre_time) + " after precharge, tRP " +
                                format_ns(timing_.trp_ps));
        if (b.act_seen && t_ps < b.act_time + timing_.trc_ps)
            violation(t_ps, "ACTIVE" + bank_text + " within tRC");
        if (any_act_seen_ && t_ps < last_act_time_ + timing_.trrd_ps)
            violation(t_ps, "ACTIVE" + bank_text + " within tRRD");
        b.state = BankState::Active;
        b.row = pins.addr & (kRows - 1);
        b.act_time = t_ps;
        b.act_seen = true;
        b.write_seen = false;
        last_act_time_ = t_ps;
        any_act_seen_ = true;
        ++count_activate;
        break;
    }
    case 5:    // READ
    case 4: {  // WRITE
        bool write = code == 4;
        bool auto_pre = (pins.addr >> 10) & 1;
        if (b.state != BankState::Active) {
            violation(t_ps, name + " to idle" + bank_text);
            break;
        }
        if (b.auto_pre) violation(t_ps, name + " to" + bank_text + " with auto precharge pending");
        if (t_ps < b.act_time + timing_.trcd_ps)
            violation(t_ps, name + bank_text + " " + format_ns(t_ps - b.act_time) + " after ACTIVE, tRCD " +
                                format_ns(timing_.trcd_ps));
        if (burst_.active && edge_ - burst_.start_edge < kBurst)
            violation(t_ps, name + " truncates the burst in progress");
        if (write && read_seen_ && edge_ < last_read_edge_ + kCasLatency + kBurst)
            violation(t_ps, "WRITE data meets the read data of the READ " + std::to_string(edge_ - last_read_edge_) +
                                " clocks before");
        burst_.active = true;
        burst_.write = write;
        burst_.bank = bank;
        burst_.row = b.row;
        burst_.column = pins.addr & (kColumns - 1);
        burst_.start_edge = edge_;
        if (auto_pre) {
            b.auto_pre = true;
            b.auto_pre_write = write;
            b.auto_pre_edge = write ? edge_ + kBurst - 1 : edge_ + kBurst;
        }
        if (write) {
            ++count_write;
            data_phase(t_ps, pins);
        } else {
            ++count_read;
            last_read_edge_ = edge_;
            read_seen_ = true;
            for (unsigned j = 0; j < kBurst; ++j) {
                unsigned column = (burst_.column & ~7u) | ((burst_.column + j) & 7u);
                size_t i = index(bank, b.row, column);
                if (!written_[i]) ++count_unwritten_reads;
                OutWord word;
                word.edge = edge_ + kCasLatency + j;
                word.value = memory_[i];
                out_words_.push_back(word);
            }
        }
        break;
    }
    case 2: {  // PRECHARGE
        bool all = (pins.addr >> 10) & 1;
        for (unsigned i = 0; i < kBanks; ++i) {
            if (!all && i != bank) continue;
            Bank& p = banks_[i];
            std::string text = " bank " + std::to_string(i);
            if (p.auto_pre) violation(t_ps, "PRECHARGE to" + text + " with auto precharge pending");
            if (p.state != BankState::Active) continue;
            if (t_ps < p.act_time + timing_.tras_ps) violation(t_ps, "PRECHARGE" + text + " within tRAS");
            if (p.write_seen && t_ps < p.last_write_data_time + timing_.twr_ps)
                violation(t_ps, "PRECHARGE" + text + " within tWR");
            if (burst_.active && burst_.bank == i && !burst_.write && edge_ < burst_.start_edge + kBurst)
                violation(t_ps, "PRECHARGE truncates the read burst of" + text);
            p.state = BankState::Idle;
            p.pre_time = t_ps;
            p.pre_seen = true;
        }
        ++count_precharge;
        if (all && init_state_ == InitState::WaitPrecharge) init_state_ = InitState::WaitRefresh;
        break;
    }
    case 1: {  // AUTO REFRESH
        for (unsigned i = 0; i < kBanks; ++i)
            if (!bank_ready(i, t_ps) || banks_[i].auto_pre)
                violation(t_ps, "AUTO REFRESH with bank " + std::to_string(i) + " not precharged");
        if (init_state_ == InitState::WaitPrecharge) violation(t_ps, "AUTO REFRESH before PRECHARGE ALL of the initialization");
        last_refresh_time_ = t_ps;
        refresh_seen_ = true;
        ++count_refresh;
        uint64_t last = row_refresh_time_[refresh_row_];
        if (last != 0 && t_ps > last + timing_.retention_ps)
            violation(t_ps, "row " + std::to_string(refresh_row_) + " not refreshed within 64 ms");
        row_refresh_time_[refresh_row_] = t_ps;
        refresh_row_ = (refresh_row_ + 1) % kRows;
        if (!refresh_clock_running_ && !controller_in_reset_) {
            refresh_clock_running_ = true;
            refresh_origin_ = t_ps;
            refresh_credit_ = 0;
            refresh_late_reported_ = 0;
        }
        if (refresh_clock_running_) ++refresh_credit_;
        if (init_state_ == InitState::WaitRefresh) {
            if (++init_refresh_count_ >= timing_.init_refreshes && mode_set_) init_state_ = InitState::Done;
        }
        break;
    }
    case 0: {  // LOAD MODE
        for (unsigned i = 0; i < kBanks; ++i)
            if (!bank_ready(i, t_ps) || banks_[i].auto_pre)
                violation(t_ps, "LOAD MODE with bank " + std::to_string(i) + " not precharged");
        if (burst_.active) violation(t_ps, "LOAD MODE during a burst");
        unsigned mode = pins.addr & 0xFFF;
        unsigned burst_length = mode & 7, wrap = (mode >> 3) & 1, latency = (mode >> 4) & 7;
        unsigned operating = (mode >> 7) & 3, write_burst = (mode >> 9) & 1, reserved = (mode >> 10) & 3;
        if (burst_length != 3 || wrap != 0 || latency != 3 || operating != 0 || write_burst != 0 || reserved != 0) {
            std::ostringstream text;
            text << "LOAD MODE value 0x" << std::hex << mode << " is not burst 8 sequential, CL 3";
            violation(t_ps, text.str());
        }
        if (init_state_ == InitState::WaitPrecharge) violation(t_ps, "LOAD MODE before PRECHARGE ALL of the initialization");
        mode_set_ = true;
        last_mode_edge_ = edge_;
        mode_seen_ = true;
        ++count_mode;
        if (init_state_ == InitState::WaitRefresh && init_refresh_count_ >= timing_.init_refreshes)
            init_state_ = InitState::Done;
        break;
    }
    case 6:
        violation(t_ps, "BURST TERMINATE, every burst is a whole tile");
        break;
    }
}

// READ DATA DRIVE
SdramDrive SdramModel::drive_at(uint64_t t_ps) const {
    SdramDrive drive;
    if (out_words_.empty() || edge_ == 0) return drive;
    uint64_t tk = edge_time(edge_);
    const OutWord* current = nullptr;
    const OutWord* next = nullptr;
    for (const auto& word : out_words_) {
        if (word.edge == edge_ && !word.masked) current = &word;
        if (word.edge == edge_ + 1 && !word.masked) next = &word;
    }
    uint64_t since = t_ps >= tk ? t_ps - tk : 0;
    bool on_current = current && since < timing_.thz_ps;
    bool on_next = next && since >= timing_.tlz_ps;
    drive.oe = on_current || on_next;
    if (current && since < timing_.toh_ps) {
        drive.value = current->value;
    } else if (next && since >= timing_.tac_ps) {
        drive.value = next->value;
    } else {
        // between hold and access time the bus carries no valid word
        drive.value = 0xDEADBEEFu ^ static_cast<uint32_t>(edge_ * 0x9E3779B9u);
    }
    return drive;
}

void SdramModel::change_times(uint64_t t_ps, std::vector<uint64_t>& out) const {
    if (out_words_.empty() || edge_ == 0) return;
    uint64_t tk = edge_time(edge_);
    for (uint64_t d : {timing_.tlz_ps, timing_.toh_ps, timing_.tac_ps, timing_.thz_ps})
        if (tk + d > t_ps) out.push_back(tk + d);
}

void SdramModel::controller_drive(uint64_t t_ps, bool oe) {
    if (oe && contention_edge_ != edge_ && drive_at(t_ps).oe) {
        contention_edge_ = edge_;
        violation(t_ps, "DQ driven by both the part and the controller");
    }
}

void SdramModel::controller_reset(uint64_t t_ps, bool in_reset) {
    controller_in_reset_ = in_reset;
    controller_reset_ps_ = t_ps;
    if (in_reset) refresh_clock_running_ = false;
    // A reset after the part was initialized starts the controller's restart sequence. The part
    // stayed powered, so no power-up wait is owed.
    if (!in_reset && init_state_ == InitState::Done) {
        init_state_ = InitState::WaitPrecharge;
        init_refresh_count_ = 0;
        mode_set_ = false;
    }
}

void SdramModel::finish(uint64_t t_ps) {
    check_refresh_rate(t_ps);
    if (init_state_ == InitState::Done) {
        for (unsigned r = 0; r < kRows; ++r) {
            uint64_t last = row_refresh_time_[r];
            if (last != 0 && t_ps > last + timing_.retention_ps)
                violation(t_ps, "row " + std::to_string(r) + " not refreshed within 64 ms");
        }
    }
}

uint32_t SdramModel::peek(unsigned bank, unsigned row, unsigned column) const {
    return memory_[index(bank, row, column)];
}

void SdramModel::poke(unsigned bank, unsigned row, unsigned column, uint32_t value) {
    memory_[index(bank, row, column)] = value;
    written_[index(bank, row, column)] = 1;
}

bool SdramModel::written(unsigned bank, unsigned row, unsigned column) const {
    return written_[index(bank, row, column)];
}
