// VESA 1024x768 60 Hz raster, LVDS 7:1 words in the SPWG mapping, bit-level source and receiver.
#pragma once

#include <cmath>
#include <cstdint>
#include <functional>
#include <string>
#include <vector>

struct VideoTiming {
    unsigned h_active = 1024, h_front = 24, h_sync = 136, h_back = 160;
    unsigned v_active = 768, v_front = 3, v_sync = 6, v_back = 29;
    unsigned h_total() const { return h_active + h_front + h_sync + h_back; }
    unsigned v_total() const { return v_active + v_front + v_sync + v_back; }
};

struct PixelWord {
    bool de = false;
    bool hsync_n = true;
    bool vsync_n = true;
    uint32_t rgb = 0;  // {R, G, B}
};

// Four data words (Y0..Y3), bit 6 first on the wire.
void lvds_encode(const PixelWord& pixel, uint8_t words[4]);
PixelWord lvds_decode(const uint8_t words[4]);
constexpr uint8_t kLvdsClockWord = 0x63;  // 1100011

// Position in the raster. Line 0 is the first active line, column 0 the first active pixel.
struct RasterPosition {
    unsigned line = 0;
    unsigned column = 0;
};
PixelWord raster_word(const VideoTiming& timing, const RasterPosition& position, uint32_t rgb);

// CLOCK WITH DRIFT
struct DriftClock {
    double nominal_ps = 1e6 / 65.0;
    double offset_ppm = 0;
    double wander_ppm = 0;
    double wander_period_ps = 1e9;
    double period_at(double t_ps) const {
        double ppm = offset_ppm + wander_ppm * std::sin(2 * M_PI * t_ps / wander_period_ps);
        return nominal_ps * (1 + ppm * 1e-6);
    }
};

// LVDS SOURCE
// Pins: bit 0 clock pair, bits 1 to 4 data pairs Y0 to Y3.
class LvdsSource {
public:
    using Picture = std::function<uint32_t(uint64_t frame, unsigned x, unsigned y)>;

    LvdsSource(const VideoTiming& timing, const DriftClock& clock, Picture picture);

    // Starts sending at t with the raster at (line, column) and the word cut after `bit_offset` bits.
    void start(uint64_t t_ps, unsigned line, unsigned column, unsigned bit_offset, uint64_t frame);
    void stop();
    // Start time at or after t whose fourth clock-pair rising edge falls `phase` ps past a multiple of `grid` ps.
    uint64_t start_for_phase(uint64_t t_ps, unsigned bit_offset, uint64_t grid, uint64_t phase) const;
    bool running() const { return running_; }
    uint64_t next_time() const { return running_ ? static_cast<uint64_t>(next_ps_) : UINT64_MAX; }
    void step();  // emit the bit due at next_time()
    unsigned line() const { return position_.line; }
    uint8_t pins() const { return pins_; }

    // Counted from the first frame started whole.
    uint64_t frame() const { return frame_; }
    const VideoTiming& timing() const { return timing_; }
    // End time of the last active pixel of each frame sent whole, by frame number.
    std::function<void(uint64_t frame, uint64_t t_ps)> on_frame_end;
    std::function<void(uint64_t frame, uint64_t t_ps)> on_frame_start;
    bool randomize_blanking = true;

private:
    void load_word();

    VideoTiming timing_;
    DriftClock clock_;
    Picture picture_;
    bool running_ = false;
    double next_ps_ = 0;
    double bit_ps_ = 0;
    RasterPosition position_;
    uint64_t frame_ = 0;
    bool frame_whole_ = false;
    unsigned bit_ = 0;
    uint8_t words_[5] = {};
    uint8_t pins_ = 0;
    uint32_t noise_ = 1;
};

// PARALLEL SOURCE
// Sensor or symbology port: clock, data, hsync_n, vsync_n and de, sampled by the design on the
// rising clock edge. Data and syncs change on the falling edge.
struct ParallelPins {
    bool clk = false;
    bool de = false;
    bool hsync_n = true;
    bool vsync_n = true;
    uint8_t data = 0;
};

class ParallelSource {
public:
    using Picture = std::function<uint8_t(uint64_t frame, unsigned x, unsigned y)>;
    // What the port sends while its format is broken: lines cut short by `short_clocks` (300 leaves
    // out horizontal sync), or a running clock with no syncs and no data enable.
    enum class Break { None, Short, Idle };

    ParallelSource(const VideoTiming& timing, const DriftClock& clock, unsigned bits, Picture picture);

    // Starts the clock at t with the raster at (line, column) of frame `frame`.
    void start(uint64_t t_ps, unsigned line, unsigned column, uint64_t frame);
    // Stops the clock low, the other pins held as they are.
    void stop();
    void set_break(Break kind) { break_ = kind; }
    // Moves the raster to (line, column) of `frame` at the next falling edge, the clock untouched.
    void jump(unsigned line, unsigned column, uint64_t frame);
    unsigned line() const { return position_.line; }
    Break broken() const { return break_; }
    bool running() const { return running_; }
    uint64_t next_time() const { return running_ ? static_cast<uint64_t>(next_ps_) : UINT64_MAX; }
    void step();  // the clock edge due at next_time()
    const ParallelPins& pins() const { return pins_; }

    uint64_t frame() const { return frame_; }
    double period_ps() const { return clock_.nominal_ps; }
    std::function<void(uint64_t frame, uint64_t t_ps)> on_frame_end;
    unsigned short_clocks = 300;

private:
    void load_word();

    VideoTiming timing_;
    DriftClock clock_;
    unsigned bits_;
    Picture picture_;
    bool running_ = false;
    bool frame_whole_ = false;
    Break break_ = Break::None;
    double next_ps_ = 0;
    RasterPosition position_;
    uint64_t frame_ = 0;
    ParallelPins pins_;
    uint32_t noise_ = 7;
};

// LVDS PANEL RECEIVER
// Recovers the words from the pin waveform between rising edges of the clock pair, as a PLL would.
struct ReceivedLine {
    unsigned line = 0;              // active line number in the frame
    uint64_t frame = 0;             // frames counted by vertical sync
    uint64_t start_ps = 0;          // start of the first active word
    uint64_t end_ps = 0;            // end of the last active word
    std::vector<uint32_t> pixels;   // {R, G, B}
};

class LvdsReceiver {
public:
    LvdsReceiver(const std::string& name, const VideoTiming& timing);

    void observe(uint64_t t_ps, uint8_t pins);  // call whenever the pins change

    std::function<void(const ReceivedLine&)> on_line;
    std::function<void(uint64_t frame, uint64_t t_ps)> on_frame;

    unsigned errors() const { return error_count_; }
    const std::vector<std::string>& messages() const { return messages_; }
    uint64_t words() const { return word_count_; }
    bool synced() const { return synced_; }
    void set_active_lines(unsigned lines) { timing_.v_active = lines; }
    void resync() { raster_reset(); }

    // Word start times of the most recent words (for the panel skew check).
    uint64_t last_line_start_ps = 0;
    uint64_t line_starts = 0;

private:
    void error(uint64_t t_ps, const std::string& what);
    void raster_reset();
    void period_end(uint64_t t_ps);
    void word(uint64_t t_ps, const PixelWord& pixel);

    std::string name_;
    VideoTiming timing_;
    uint8_t pins_ = 0;
    bool have_edge_ = false;
    bool pins_valid_ = false;
    unsigned good_periods_ = 0;
    double last_period_ = 0;
    bool de_open_ = false;
    bool first_word_ = true;
    uint64_t edge_ps_ = 0;
    std::vector<std::pair<uint64_t, uint8_t>> changes_;
    uint8_t pins_at_edge_ = 0;
    uint8_t tail_[5] = {};      // bits 1 and 0 of the word in progress, per pair
    bool have_tail_ = false;
    uint8_t head_[5] = {};
    uint64_t word_start_ps_ = 0;

    // raster tracking
    bool synced_ = false;
    bool line_synced_ = false;
    bool prev_de_ = false, prev_hs_ = true, prev_vs_ = true;
    unsigned column_ = 0, de_count_ = 0;
    unsigned hs_count_ = 0, since_hs_ = 0;
    unsigned lines_since_vs_ = 0;
    int active_line_ = -1;
    uint64_t frame_ = 0;
    unsigned vs_lines_ = 0;
    ReceivedLine current_;
    uint64_t word_count_ = 0;

    unsigned error_count_ = 0;
    std::vector<std::string> messages_;
};
