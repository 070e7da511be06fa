// SPI master in mode 0 on its own drifting clock, with the host port's write and read transfers.
#pragma once

#include <cstdint>
#include <deque>
#include <functional>
#include <string>
#include <vector>

#include "video.h"

struct SpiTransfer {
    std::vector<uint8_t> mosi;
    std::vector<uint8_t> miso;
    std::vector<uint64_t> byte_end_ps;  // last rising SCK edge of each byte
    uint64_t not_before_ps = 0;
    bool urgent = false;                 // taken ahead of waiting transfers (pose frames)
    uint64_t start_ps = 0, end_ps = 0;
    std::string label;
    std::function<void(const SpiTransfer&)> done;

    // Data word n of a read (bytes 4 on), big-endian.
    uint32_t read_word(unsigned n) const;
    // Time at which data word n of a write took effect (its fourth byte received).
    uint64_t word_time(unsigned n) const { return byte_end_ps[3 + 4 * n + 3]; }
};

SpiTransfer spi_write(uint32_t address, const std::vector<uint32_t>& words);
SpiTransfer spi_read(uint32_t address, unsigned words);

class SpiMaster {
public:
    explicit SpiMaster(const DriftClock& clock) : clock_(clock) {}

    void queue(SpiTransfer transfer) { queue_.push_back(std::move(transfer)); }
    void queue_front(SpiTransfer transfer) { queue_.push_front(std::move(transfer)); }
    bool idle() const { return !active_ && queue_.empty(); }
    size_t pending() const { return queue_.size() + (active_ ? 1 : 0); }

    uint64_t next_time() const;
    void step(uint64_t t_ps, bool miso);  // perform the event due at t

    // Drops the transfer in progress (CS rises now) and everything queued.
    void abort(uint64_t t_ps);

    bool active() const { return active_; }
    // While paused no transfer begins, and the one under way finishes.
    bool paused = false;

    bool cs_n = true, sck = false, mosi = false;
    uint64_t gap_ps = 300000;   // CS high between transfers
    uint64_t lead_ps = 120000;  // CS fall to the first rising SCK, 100 ns at least
    uint64_t transfers = 0;

private:
    void begin(uint64_t t_ps);
    int eligible(uint64_t t_ps) const;

    DriftClock clock_;
    std::deque<SpiTransfer> queue_;
    SpiTransfer current_;
    bool active_ = false;
    unsigned bit_ = 0;          // bit index in the transfer
    enum class Phase { Rise, Fall, End, Gap } phase_ = Phase::Gap;
    double next_ps_ = 0;
    uint8_t in_byte_ = 0;
};
