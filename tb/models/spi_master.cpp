#include "spi_master.h"

#include <algorithm>

SpiTransfer spi_write(uint32_t address, const std::vector<uint32_t>& words) {
    SpiTransfer transfer;
    transfer.mosi = {0x01, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address)};
    for (uint32_t word : words)
        for (int shift = 24; shift >= 0; shift -= 8) transfer.mosi.push_back(static_cast<uint8_t>(word >> shift));
    return transfer;
}

SpiTransfer spi_read(uint32_t address, unsigned words) {
    SpiTransfer transfer;
    transfer.mosi = {0x02, static_cast<uint8_t>(address >> 8), static_cast<uint8_t>(address), 0x00};
    transfer.mosi.resize(4 + 4 * words, 0);
    return transfer;
}

uint32_t SpiTransfer::read_word(unsigned n) const {
    uint32_t word = 0;
    for (unsigned b = 0; b < 4; ++b) word = word << 8 | miso.at(4 + 4 * n + b);
    return word;
}

uint64_t SpiMaster::next_time() const {
    if (active_) return static_cast<uint64_t>(next_ps_);
    uint64_t first = UINT64_MAX;
    bool head_seen = false;
    for (const auto& transfer : queue_) {
        if (transfer.urgent) {
            first = std::min(first, transfer.not_before_ps);
        } else if (!head_seen) {
            head_seen = true;
            first = std::min(first, transfer.not_before_ps);
        }
    }
    return first == UINT64_MAX ? first : std::max(static_cast<uint64_t>(next_ps_), first);
}

// An urgent transfer whose time has come goes first. The others keep their queue order, so one
// waiting for its time holds back those queued after it.
int SpiMaster::eligible(uint64_t t_ps) const {
    if (paused) return -1;
    int head = -1;
    for (size_t i = 0; i < queue_.size(); ++i) {
        if (queue_[i].urgent) {
            if (queue_[i].not_before_ps <= t_ps) return static_cast<int>(i);
        } else if (head < 0) {
            head = static_cast<int>(i);
        }
    }
    return head >= 0 && queue_[head].not_before_ps <= t_ps ? head : -1;
}

void SpiMaster::begin(uint64_t t_ps) {
    int pick = eligible(t_ps);
    if (pick < 0) return;
    current_ = std::move(queue_[pick]);
    queue_.erase(queue_.begin() + pick);
    current_.miso.assign(current_.mosi.size(), 0);
    current_.byte_end_ps.assign(current_.mosi.size(), 0);
    current_.start_ps = t_ps;
    active_ = true;
    bit_ = 0;
    cs_n = false;
    sck = false;
    mosi = (current_.mosi[0] >> 7) & 1;
    phase_ = Phase::Rise;
    next_ps_ = t_ps + lead_ps;
}

void SpiMaster::step(uint64_t t_ps, bool miso) {
    if (!active_) {
        begin(t_ps);
        if (!active_) next_ps_ = static_cast<double>(t_ps) + 1000;
        return;
    }
    double half = clock_.period_at(static_cast<double>(t_ps)) / 2;
    switch (phase_) {
    case Phase::Rise: {
        sck = true;
        in_byte_ = static_cast<uint8_t>(in_byte_ << 1 | miso);
        if (bit_ % 8 == 7) {
            current_.miso[bit_ / 8] = in_byte_;
            current_.byte_end_ps[bit_ / 8] = t_ps;
        }
        ++bit_;
        phase_ = bit_ == current_.mosi.size() * 8 ? Phase::End : Phase::Fall;
        next_ps_ += half;
        break;
    }
    case Phase::Fall:
        sck = false;
        mosi = (current_.mosi[bit_ / 8] >> (7 - bit_ % 8)) & 1;
        phase_ = Phase::Rise;
        next_ps_ += half;
        break;
    case Phase::End:
        sck = false;
        phase_ = Phase::Gap;
        next_ps_ += half;
        break;
    case Phase::Gap:
        cs_n = true;
        mosi = false;
        active_ = false;
        current_.end_ps = t_ps;
        ++transfers;
        next_ps_ = t_ps + gap_ps;
        if (current_.done) current_.done(current_);
        break;
    }
}

void SpiMaster::abort(uint64_t t_ps) {
    queue_.clear();
    if (active_) {
        active_ = false;
        cs_n = true;
        sck = false;
        mosi = false;
    }
    next_ps_ = t_ps + gap_ps;
}
