// Behavioral SDR SDRAM, 4 banks x 4096 rows x 256 columns x 32 bits, CAS latency 3, burst 8.
#pragma once

#include <cstdint>
#include <string>
#include <vector>

// ASSUMED PART FIGURES
// Figures of a 128 Mb x32 SDR part of the 143 MHz speed grade, run at 120 MHz.
// They are assumed, not taken from a chosen data sheet.
struct SdramTiming {
    uint64_t trcd_ps = 20000;
    uint64_t trp_ps = 20000;
    uint64_t trc_ps = 70000;
    uint64_t tras_ps = 42000;
    uint64_t tras_max_ps = 100000000;
    uint64_t trrd_ps = 14000;
    uint64_t twr_ps = 14000;
    uint64_t trfc_ps = 70000;
    unsigned tmrd_clocks = 2;
    uint64_t tac_ps = 5400;        // access time from clock, CL 3
    uint64_t toh_ps = 2700;        // output hold
    uint64_t tlz_ps = 1000;
    uint64_t thz_ps = 5400;
    uint64_t power_up_ps = 100000000;  // 100 us of NOP before the first command
    uint64_t trefi_ps = 15625000;      // 64 ms / 4096 rows
    uint64_t retention_ps = 64000000000ull;
    unsigned init_refreshes = 2;
};

struct SdramPins {
    bool cs_n = true;
    bool ras_n = true;
    bool cas_n = true;
    bool we_n = true;
    unsigned ba = 0;
    unsigned addr = 0;
    bool dqm = false;
    uint32_t dq = 0;      // value the controller drives
    bool dq_oe = false;   // controller drives DQ
};

struct SdramDrive {
    bool oe = false;
    uint32_t value = 0;
};

class SdramModel {
public:
    static constexpr unsigned kBanks = 4;
    static constexpr unsigned kRows = 4096;
    static constexpr unsigned kColumns = 256;
    static constexpr unsigned kCasLatency = 3;
    static constexpr unsigned kBurst = 8;

    SdramModel(const std::string& name, const SdramTiming& timing = SdramTiming());

    // Rising clock edge at the part, with the pins as they stood just before it.
    void clock_edge(uint64_t t_ps, const SdramPins& pins);

    // DQ as driven by the part at time t (valid until the next change time).
    SdramDrive drive_at(uint64_t t_ps) const;

    // Times after t at which the part's DQ drive changes.
    void change_times(uint64_t t_ps, std::vector<uint64_t>& out) const;

    // Controller DQ enable seen between edges, for the contention check.
    void controller_drive(uint64_t t_ps, bool oe);

    // The controller behind the pins is held in reset: refresh rate is not owed meanwhile, no
    // command may reach the part from the clock after the assertion, and after the release the
    // controller must precharge all banks, refresh twice and set the mode before its next ACTIVE.
    void controller_reset(uint64_t t_ps, bool in_reset);

    void finish(uint64_t t_ps);

    // Backdoor
    uint32_t peek(unsigned bank, unsigned row, unsigned column) const;
    void poke(unsigned bank, unsigned row, unsigned column, uint32_t value);
    bool written(unsigned bank, unsigned row, unsigned column) const;

    // Results
    unsigned violations() const { return violation_count_; }
    const std::vector<std::string>& messages() const { return messages_; }
    uint64_t count_activate = 0, count_read = 0, count_write = 0, count_refresh = 0;
    uint64_t count_precharge = 0, count_mode = 0, count_unwritten_reads = 0;
    bool initialized() const { return init_state_ == InitState::Done; }
    bool quiet = false;

private:
    enum class InitState { PowerUp, WaitPrecharge, WaitRefresh, WaitMode, Done };
    enum class BankState { Idle, Active };

    struct Bank {
        BankState state = BankState::Idle;
        unsigned row = 0;
        uint64_t act_time = 0;
        bool act_seen = false;
        uint64_t pre_time = 0;        // precharge start (bank idle at pre_time + tRP)
        bool pre_seen = false;
        bool auto_pre = false;        // auto precharge pending
        uint64_t auto_pre_edge = 0;   // read: edge index where precharge starts
        bool auto_pre_write = false;
        uint64_t last_write_data_time = 0;
        bool write_seen = false;
    };

    struct Burst {
        bool active = false;
        bool write = false;
        unsigned bank = 0;
        unsigned row = 0;
        unsigned column = 0;
        uint64_t start_edge = 0;      // command edge
    };

    struct OutWord {
        uint64_t edge = 0;            // edge at which the controller samples it
        uint32_t value = 0;
        bool masked = false;
    };

    void violation(uint64_t t_ps, const std::string& what);
    void command(uint64_t t_ps, const SdramPins& pins);
    void advance_banks(uint64_t t_ps);
    void data_phase(uint64_t t_ps, const SdramPins& pins);
    bool bank_ready(unsigned bank, uint64_t t_ps) const;
    void check_refresh_rate(uint64_t t_ps);
    size_t index(unsigned bank, unsigned row, unsigned column) const {
        return (static_cast<size_t>(bank) * kRows + row) * kColumns + column;
    }
    uint64_t edge_time(uint64_t edge) const;

    std::string name_;
    SdramTiming timing_;
    std::vector<uint32_t> memory_;
    std::vector<uint8_t> written_;
    std::vector<uint64_t> row_refresh_time_;
    unsigned refresh_row_ = 0;

    Bank banks_[kBanks];
    Burst burst_;
    uint64_t edge_ = 0;
    std::vector<uint64_t> edge_times_;   // ring of recent edge times
    bool first_edge_seen_ = false;
    uint64_t first_edge_time_ = 0;

    InitState init_state_ = InitState::PowerUp;
    unsigned init_refresh_count_ = 0;
    bool mode_set_ = false;
    uint64_t last_refresh_time_ = 0;
    bool refresh_seen_ = false;
    uint64_t last_mode_edge_ = 0;
    bool mode_seen_ = false;
    uint64_t last_act_time_ = 0;
    bool any_act_seen_ = false;

    // refresh rate accounting
    bool refresh_clock_running_ = false;
    uint64_t refresh_origin_ = 0;
    uint64_t refresh_credit_ = 0;
    uint64_t refresh_late_reported_ = 0;
    bool controller_in_reset_ = false;
    uint64_t controller_reset_ps_ = 0;

    // read output pipeline, words by sampling edge
    std::vector<OutWord> out_words_;
    std::vector<uint8_t> dqm_history_;
    bool dqm_prev_ = false, dqm_prev2_ = false;

    uint64_t last_read_edge_ = 0;
    bool read_seen_ = false;
    uint64_t contention_edge_ = ~0ull;

    unsigned violation_count_ = 0;
    std::vector<std::string> messages_;
};
