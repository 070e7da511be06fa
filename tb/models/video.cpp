#include "video.h"

#include <cstdio>

// SPWG MAPPING
void lvds_encode(const PixelWord& pixel, uint8_t words[4]) {
    unsigned r = (pixel.rgb >> 16) & 0xFF, g = (pixel.rgb >> 8) & 0xFF, b = pixel.rgb & 0xFF;
    words[0] = static_cast<uint8_t>(((g & 1) << 6) | (r & 0x3F));
    words[1] = static_cast<uint8_t>(((b & 3) << 5) | ((g >> 1) & 0x1F));
    words[2] = static_cast<uint8_t>((pixel.de << 6) | (pixel.vsync_n << 5) | (pixel.hsync_n << 4) | ((b >> 2) & 0xF));
    words[3] = static_cast<uint8_t>(((b >> 6) << 4) | ((g >> 6) << 2) | (r >> 6));
}

PixelWord lvds_decode(const uint8_t words[4]) {
    PixelWord pixel;
    unsigned r = (words[0] & 0x3F) | ((words[3] & 3) << 6);
    unsigned g = ((words[0] >> 6) & 1) | ((words[1] & 0x1F) << 1) | (((words[3] >> 2) & 3) << 6);
    unsigned b = ((words[1] >> 5) & 3) | ((words[2] & 0xF) << 2) | (((words[3] >> 4) & 3) << 6);
    pixel.de = (words[2] >> 6) & 1;
    pixel.vsync_n = (words[2] >> 5) & 1;
    pixel.hsync_n = (words[2] >> 4) & 1;
    pixel.rgb = (r << 16) | (g << 8) | b;
    return pixel;
}

PixelWord raster_word(const VideoTiming& timing, const RasterPosition& position, uint32_t rgb) {
    PixelWord pixel;
    unsigned hs_start = timing.h_active + timing.h_front;
    pixel.de = position.line < timing.v_active && position.column < timing.h_active;
    pixel.hsync_n = !(position.column >= hs_start && position.column < hs_start + timing.h_sync);
    // vertical sync changes on the leading edge of horizontal sync
    unsigned line = position.line;
    if (position.column < hs_start) line = line == 0 ? timing.v_total() - 1 : line - 1;
    unsigned vs_start = timing.v_active + timing.v_front;
    pixel.vsync_n = !(line >= vs_start && line < vs_start + timing.v_sync);
    pixel.rgb = rgb;
    return pixel;
}

// SOURCE
LvdsSource::LvdsSource(const VideoTiming& timing, const DriftClock& clock, Picture picture)
    : timing_(timing), clock_(clock), picture_(std::move(picture)) {}

void LvdsSource::load_word() {
    bool active = position_.line < timing_.v_active && position_.column < timing_.h_active;
    uint32_t rgb = 0;
    if (active) {
        rgb = picture_(frame_, position_.column, position_.line);
    } else if (randomize_blanking) {
        noise_ = noise_ * 1664525u + 1013904223u;
        rgb = noise_ >> 8;
    }
    PixelWord pixel = raster_word(timing_, position_, rgb);
    words_[0] = kLvdsClockWord;
    lvds_encode(pixel, words_ + 1);
    bit_ps_ = clock_.period_at(next_ps_) / 7.0;
}

void LvdsSource::start(uint64_t t_ps, unsigned line, unsigned column, unsigned bit_offset, uint64_t frame) {
    running_ = true;
    next_ps_ = static_cast<double>(t_ps);
    position_.line = line;
    position_.column = column;
    frame_ = frame;
    frame_whole_ = line == 0 && column == 0;
    if (frame_whole_ && on_frame_start) on_frame_start(frame_, t_ps);
    load_word();
    bit_ = bit_offset % 7;
}

uint64_t LvdsSource::start_for_phase(uint64_t t_ps, unsigned bit_offset, uint64_t grid, uint64_t phase) const {
    double bit = clock_.period_at(static_cast<double>(t_ps)) / 7.0;
    // the clock pair rises at the start of word bit 1, the sixth bit sent
    unsigned bits_to_rise = bit_offset >= 5 ? 0 : 5 - bit_offset;
    uint64_t fourth = t_ps + static_cast<uint64_t>(bits_to_rise * bit + 3 * 7 * bit + 0.5);
    uint64_t shift = (phase + grid - fourth % grid) % grid;
    return t_ps + shift;
}

void LvdsSource::stop() {
    running_ = false;
    pins_ = 0;
}

void LvdsSource::step() {
    uint8_t pins = 0;
    for (unsigned p = 0; p < 5; ++p) pins |= ((words_[p] >> (6 - bit_)) & 1) << p;
    pins_ = pins;
    next_ps_ += bit_ps_;
    if (++bit_ < 7) return;

    // next pixel
    bit_ = 0;
    bool last_active = position_.line == timing_.v_active - 1 && position_.column == timing_.h_active - 1;
    if (last_active && frame_whole_ && on_frame_end) on_frame_end(frame_, static_cast<uint64_t>(next_ps_));
    if (++position_.column == timing_.h_total()) {
        position_.column = 0;
        if (++position_.line == timing_.v_total()) {
            position_.line = 0;
            ++frame_;
            frame_whole_ = true;
            if (on_frame_start) on_frame_start(frame_, static_cast<uint64_t>(next_ps_));
        }
    }
    load_word();
}

// PARALLEL SOURCE
ParallelSource::ParallelSource(const VideoTiming& timing, const DriftClock& clock, unsigned bits, Picture picture)
    : timing_(timing), clock_(clock), bits_(bits), picture_(std::move(picture)) {}

void ParallelSource::load_word() {
    unsigned total = timing_.h_total() - (break_ == Break::Short ? short_clocks : 0);
    if (position_.column >= total) position_.column = 0;
    bool active = position_.line < timing_.v_active && position_.column < timing_.h_active;
    PixelWord word = raster_word(timing_, position_, 0);
    noise_ = noise_ * 1664525u + 1013904223u;
    uint8_t mask = static_cast<uint8_t>((1u << bits_) - 1);
    pins_.data = active ? picture_(frame_, position_.column, position_.line) & mask
                        : static_cast<uint8_t>(noise_ >> 24) & mask;
    pins_.de = word.de;
    pins_.hsync_n = word.hsync_n;
    pins_.vsync_n = word.vsync_n;
    if (break_ == Break::Idle) {
        pins_.de = false;
        pins_.hsync_n = true;
        pins_.vsync_n = true;
    }
}

void ParallelSource::start(uint64_t t_ps, unsigned line, unsigned column, uint64_t frame) {
    running_ = true;
    next_ps_ = static_cast<double>(t_ps);
    position_.line = line;
    position_.column = column;
    frame_ = frame;
    frame_whole_ = line == 0 && column == 0;
    pins_.clk = false;
    load_word();
}

void ParallelSource::jump(unsigned line, unsigned column, uint64_t frame) {
    break_ = Break::None;
    position_.line = line;
    position_.column = column == 0 ? timing_.h_total() - 1 : column - 1;
    if (column == 0) position_.line = line == 0 ? timing_.v_total() - 1 : line - 1;
    frame_ = line == 0 && column == 0 ? frame - 1 : frame;
    frame_whole_ = false;
}

void ParallelSource::stop() {
    running_ = false;
    pins_.clk = false;
}

void ParallelSource::step() {
    double half = clock_.period_at(next_ps_) / 2;
    if (!pins_.clk) {
        pins_.clk = true;
        next_ps_ += half;
        return;
    }
    pins_.clk = false;
    next_ps_ += half;

    // next pixel, on the falling edge
    bool last_active = position_.line == timing_.v_active - 1 && position_.column == timing_.h_active - 1;
    if (last_active && frame_whole_ && break_ == Break::None && on_frame_end)
        on_frame_end(frame_, static_cast<uint64_t>(next_ps_));
    unsigned total = timing_.h_total() - (break_ == Break::Short ? short_clocks : 0);
    if (++position_.column >= total) {
        position_.column = 0;
        if (++position_.line == timing_.v_total()) {
            position_.line = 0;
            ++frame_;
            frame_whole_ = break_ == Break::None;
        }
    }
    if (break_ != Break::None) frame_whole_ = false;
    load_word();
}

// RECEIVER
LvdsReceiver::LvdsReceiver(const std::string& name, const VideoTiming& timing) : name_(name), timing_(timing) {}

void LvdsReceiver::error(uint64_t t_ps, const std::string& what) {
    ++error_count_;
    char text[64];
    std::snprintf(text, sizeof text, " @%.3f ns: ", t_ps / 1000.0);
    std::string message = name_ + text + what;
    if (messages_.size() < 100) messages_.push_back(message);
    if (error_count_ <= 20) std::fprintf(stderr, "PANEL ERROR %s\n", message.c_str());
}

void LvdsReceiver::observe(uint64_t t_ps, uint8_t pins) {
    if (pins == pins_) return;
    if (!pins_valid_) {
        pins_valid_ = true;
        pins_ = pins;
        return;
    }
    bool rising = (pins & 1) && !(pins_ & 1);
    if (rising) period_end(t_ps);
    if (!rising) changes_.push_back({t_ps, pins});
    else pins_at_edge_ = pins;
    pins_ = pins;
}

void LvdsReceiver::period_end(uint64_t t_ps) {
    double period = static_cast<double>(t_ps - edge_ps_);
    if (!have_edge_ || period > 1.05 * last_period_ || period < 0.95 * last_period_) {
        // first edge, or the clock stopped or jumped: start again
        have_edge_ = true;
        have_tail_ = false;
        if (good_periods_) raster_reset();
        good_periods_ = 0;
        last_period_ = period;
        edge_ps_ = t_ps;
        changes_.clear();
        return;
    }
    last_period_ = period;
    double bit = period / 7.0;

    // transitions must sit on the bit grid
    bool locked = good_periods_ >= 4;
    bool good = true;
    for (const auto& change : changes_) {
        double phase = (change.first - edge_ps_) / bit;
        double off = phase - std::floor(phase + 0.5);
        if (std::fabs(off) > 0.2) {
            char text[96];
            std::snprintf(text, sizeof text, "transition %.2f UI off the bit grid", off);
            if (locked) error(change.first, text);
            good = false;
            break;
        }
    }

    // sample the seven bit centers
    uint8_t samples[7];
    size_t next_change = 0;
    uint8_t value = pins_at_edge_;
    for (unsigned k = 0; k < 7; ++k) {
        double center = edge_ps_ + (k + 0.5) * bit;
        while (next_change < changes_.size() && changes_[next_change].first <= center)
            value = changes_[next_change++].second;
        samples[k] = value;
    }

    // clock pair: b1 b0 | b6 b5 b4 b3 b2 = 1 1 | 1 1 0 0 0
    static const uint8_t clock_bits[7] = {1, 1, 1, 1, 0, 0, 0};
    for (unsigned k = 0; k < 7; ++k)
        if ((samples[k] & 1) != clock_bits[k]) {
            if (locked) error(t_ps, "clock pair word is not 1100011");
            good = false;
            break;
        }
    if (!good) {
        // a receiver PLL out of lock delivers no words
        if (good_periods_) raster_reset();
        good_periods_ = 0;
        have_tail_ = false;
        edge_ps_ = t_ps;
        changes_.clear();
        return;
    }
    if (good_periods_ < 4) ++good_periods_;

    // finish the word whose head came in the previous period
    if (have_tail_) {
        uint8_t words[5];
        for (unsigned p = 1; p < 5; ++p) {
            words[p] = static_cast<uint8_t>(head_[p] | ((samples[0] >> p & 1) << 1) | (samples[1] >> p & 1));
        }
        word(word_start_ps_, lvds_decode(words + 1));
    }
    for (unsigned p = 1; p < 5; ++p) {
        uint8_t head = 0;
        for (unsigned k = 2; k < 7; ++k) head |= ((samples[k] >> p) & 1) << (6 - (k - 2));
        head_[p] = head;
    }
    word_start_ps_ = static_cast<uint64_t>(edge_ps_ + 2 * bit);
    have_tail_ = true;

    edge_ps_ = t_ps;
    changes_.clear();
}

// RASTER CHECKS
void LvdsReceiver::raster_reset() {
    synced_ = false;
    line_synced_ = false;
    de_open_ = false;
    prev_de_ = false;
    prev_hs_ = true;
    prev_vs_ = true;
    first_word_ = true;
}

void LvdsReceiver::word(uint64_t t_ps, const PixelWord& pixel) {
    ++word_count_;
    if (first_word_) {
        // no edge is taken from the first word after a restart
        first_word_ = false;
        prev_hs_ = pixel.hsync_n;
        prev_vs_ = pixel.vsync_n;
        prev_de_ = pixel.de;
        return;
    }
    bool hs_fall = prev_hs_ && !pixel.hsync_n;
    bool vs_fall = prev_vs_ && !pixel.vsync_n;
    bool de_rise = !prev_de_ && pixel.de;
    bool de_fall = prev_de_ && !pixel.de;

    // horizontal
    ++since_hs_;
    if (!pixel.hsync_n) ++hs_count_;
    if (hs_fall) {
        if (line_synced_ && since_hs_ != timing_.h_total())
            error(t_ps, "line of " + std::to_string(since_hs_) + " clocks");
        line_synced_ = true;
        since_hs_ = 0;
        hs_count_ = 1;
        ++lines_since_vs_;
        if (!pixel.vsync_n) ++vs_lines_;
    }
    if (!prev_hs_ && pixel.hsync_n && line_synced_ && hs_count_ != timing_.h_sync)
        error(t_ps, "horizontal sync of " + std::to_string(hs_count_) + " clocks");

    // vertical
    if (vs_fall) {
        if (synced_) {
            if (lines_since_vs_ != timing_.v_total())
                error(t_ps, "frame of " + std::to_string(lines_since_vs_) + " lines");
            if (active_line_ + 1 != static_cast<int>(timing_.v_active))
                error(t_ps, "frame of " + std::to_string(active_line_ + 1) + " active lines");
        }
        if (!hs_fall) error(t_ps, "vertical sync not on the leading edge of horizontal sync");
        synced_ = true;
        lines_since_vs_ = 0;
        vs_lines_ = 1;
        active_line_ = -1;
        ++frame_;
        if (on_frame) on_frame(frame_, t_ps);
    }
    if (prev_vs_ == false && pixel.vsync_n && synced_ && vs_lines_ != timing_.v_sync)
        error(t_ps, "vertical sync of " + std::to_string(vs_lines_) + " lines");

    // active pixels
    if (de_rise) {
        if (synced_ && line_synced_ && since_hs_ != timing_.h_sync + timing_.h_back)
            error(t_ps, "data enable " + std::to_string(since_hs_) + " clocks after horizontal sync");
        ++active_line_;
        if (synced_ && active_line_ == 0 && lines_since_vs_ + 1 != timing_.v_sync + timing_.v_back)
            error(t_ps, "first active line " + std::to_string(lines_since_vs_ + 1) + " lines after vertical sync");
        de_open_ = line_synced_;
        current_ = ReceivedLine();
        current_.line = static_cast<unsigned>(active_line_);
        current_.frame = frame_;
        current_.start_ps = t_ps;
        current_.pixels.reserve(timing_.h_active);
        de_count_ = 0;
        last_line_start_ps = t_ps;
        ++line_starts;
    }
    if (pixel.de) {
        ++de_count_;
        current_.pixels.push_back(pixel.rgb);
        current_.end_ps = t_ps;
    }
    if (de_fall && de_open_) {
        if (de_count_ != timing_.h_active) error(t_ps, "data enable of " + std::to_string(de_count_) + " clocks");
        if (synced_ && on_line) on_line(current_);
    }

    prev_hs_ = pixel.hsync_n;
    prev_vs_ = pixel.vsync_n;
    prev_de_ = pixel.de;
}
